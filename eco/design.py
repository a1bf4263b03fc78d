#!/usr/bin/env python3
"""Points the patched copy's design description at the copy's RTL and reference model, and
gives it the ECO's own run list. The bench stays the project's locked tb/."""

import argparse
import json
import sys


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

    with open(args.runs) as handle:
        runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"design.py: no runs in {args.runs}")
    design["bench"]["plusargs"] = runs

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design.py: {moved} RTL files and the model point into {copy}, {len(runs)} runs")


if __name__ == "__main__":
    main()
