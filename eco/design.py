#!/usr/bin/env python3
"""Points the patched copy's design description at the copy's RTL, reference model and cases, and
gives it the ECO's own run list. The bench stays the project's locked tb/."""

import argparse
import json
import os
import sys

BENCH_CASES = "tests/cases"
KINDS = ("items", "snaps", "beats")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description in the patched copy, rewritten in place")
    parser.add_argument("--copy", required=True, help="root of the patched copy, relative to the project's root")
    parser.add_argument("--runs", required=True, help="run list, one line of plusargs a run")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    copy = args.copy.rstrip("/")

    moved = 0
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"design.py: {name} is not under rtl/")
        files.append(f"{copy}/{name}")
        moved += 1
    design["files"] = files
    design["model"] = f"{copy}/{design['model']}"

    # The bench reads tests/cases/<test>[_<seed>]_<kind>.hex from the project's root, so each
    # test name becomes a path from there into the copy's cases.
    cases = f"{copy}/{BENCH_CASES}"
    reach = os.path.relpath(cases, BENCH_CASES)
    with open(args.runs) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        sys.exit(f"design.py: no runs in {args.runs}")
    runs = []
    for words in lines:
        plusargs = dict(word[1:].split("=", 1) for word in words if word.startswith("+") and "=" in word)
        test = plusargs.get("test", "")
        if not test or "/" in test or len(plusargs) != len(words):
            sys.exit(f"design.py: {args.runs}: not a run of the copy's cases: {' '.join(words)}")
        name = test + (f"_{plusargs['seed']}" if "seed" in plusargs else "")
        for kind in KINDS:
            if not os.path.isfile(f"{cases}/{name}_{kind}.hex"):
                sys.exit(f"design.py: {cases}/{name}_{kind}.hex: missing, {args.runs} runs {name}")
        runs.append(" ".join(f"+test={reach}/{test}" if word == f"+test={test}" else word for word in words))
    design["bench"]["plusargs"] = runs
    design["bench"]["data"] = [cases]

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design.py: {moved} RTL files, the model and the cases point into {copy}, {len(runs)} runs")


if __name__ == "__main__":
    main()
