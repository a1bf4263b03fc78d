#!/usr/bin/env python3
"""Hold the top's testbench cases to the reference model and to the bench's runs."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

KINDS = ("items", "snaps", "beats")
SHOWN = 10


class CheckError(Exception):
    pass


def hex_files(folder):
    folder = Path(folder)
    if not folder.is_dir():
        raise CheckError(f"{folder}: no such folder")
    names = sorted(path.name for path in folder.glob("*.hex"))
    if not names:
        raise CheckError(f"{folder}: no case files")
    return names


def run_names(design):
    """Case names of the design's bench runs, from +test and +seed."""
    try:
        plusargs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the bench runs of {design}: {error}")
    names = []
    for line in plusargs:
        args = dict(word[1:].split("=", 1) for word in line.split()
                    if word.startswith("+") and "=" in word)
        if "test" not in args or "/" in args["test"]:
            raise CheckError(f"{design}: not a run on the head's cases: {line}")
        name = args["test"]
        if "seed" in args:
            name += "_" + args["seed"]
        names.append(name)
    if not names:
        raise CheckError(f"{design}: no bench runs")
    return names


def compare(expected, actual, failures):
    """Byte for byte; a difference is reported at its first line."""
    try:
        want = expected.read_bytes()
        have = actual.read_bytes()
    except OSError as error:
        raise CheckError(str(error))
    if want == have:
        return True
    want_lines = want.split(b"\n")
    have_lines = have.split(b"\n")
    for number, (before, after) in enumerate(zip(want_lines, have_lines), 1):
        if before != after:
            failures.append(f"{actual}:{number}: {after.decode(errors='replace')}, "
                            f"{expected} has {before.decode(errors='replace')}")
            return False
    failures.append(f"{actual}: {len(have_lines)} lines, {expected} has {len(want_lines)}")
    return False


def compare_folders(expected, actual, what, failures):
    expected_names = hex_files(expected)
    actual_names = hex_files(actual)
    for name in sorted(set(expected_names) - set(actual_names)):
        failures.append(f"{actual}/{name}: missing, {what} has it")
    for name in sorted(set(actual_names) - set(expected_names)):
        failures.append(f"{actual}/{name}: not in {what}")
    same = 0
    for name in sorted(set(expected_names) & set(actual_names)):
        if compare(Path(expected) / name, Path(actual) / name, failures):
            same += 1
    return same


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--generator", default="model/gen_cases.py")
    parser.add_argument("--scratch", required=True, help="folder for the regenerated cases")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--design", default="designs/ce_top.json")
    args = parser.parse_args()

    failures = []
    counts = {}
    try:
        # The model must write exactly the committed cases
        scratch = Path(args.scratch)
        scratch.mkdir(parents=True, exist_ok=True)
        for old in scratch.glob("*.hex"):
            old.unlink()
        result = subprocess.run([sys.executable, args.generator, "--out", str(scratch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"the model failed:\n{result.stdout}{result.stderr}")
        counts["model"] = compare_folders(scratch, args.cases, "the model's output", failures)

        # Every bench run has its files
        runs = run_names(args.design)
        for name in runs:
            for kind in KINDS:
                if not (Path(args.cases) / f"{name}_{kind}.hex").is_file():
                    failures.append(f"{args.cases}/{name}_{kind}.hex: missing, "
                                    f"{args.design} runs {name}")
        counts["runs"] = len(runs)
    except CheckError as error:
        failures.append(str(error))

    for line in failures[:SHOWN]:
        print(f"FAIL  {line}")
    if len(failures) > SHOWN:
        print(f"FAIL  and {len(failures) - SHOWN} more differences")
    if failures:
        print(f"cases: {len(failures)} differences")
        return 1
    print(f"cases: {counts['model']} files of {args.cases} as the model writes them; "
          f"{counts['runs']} bench runs, each with its {len(KINDS)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
