#!/usr/bin/env python3
"""Hold release 1.2's testbench cases to the patched model and to release 1.1's cases."""

import argparse
import subprocess
import sys
from pathlib import Path

KINDS = ("items", "snaps", "beats")
APB_WRITE, APB_READ = 3, 4
ERROR_SNAPSHOT = 0x88
SHOWN = 10


class CheckError(Exception):
    pass


def run_names(path, prefix=""):
    """Case names of a run list in the form of tb/plusargs.txt."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the run list {path}: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        args = dict(word[1:].split("=", 1) for word in line.split()
                    if word.startswith("+") and "=" in word)
        test = args.get("test")
        if test is None or not test.startswith(prefix):
            raise CheckError(f"{path}:{number}: not a run of {prefix or 'the testbench'}: {line}")
        name = test[len(prefix):]
        if "seed" in args:
            name += "_" + args["seed"]
        names.append(name)
    return names


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def snapshot_access(line, path, number):
    """True for an item line that is a register access to ERROR_SNAPSHOT."""
    if line.startswith("//"):
        return False
    try:
        word = int(line, 16)
    except ValueError:
        raise CheckError(f"{path}:{number}: not a hex word: {line}")
    kind = word & 0xF
    address = (word >> 20) & 0xFFC
    return kind in (APB_WRITE, APB_READ) and address == ERROR_SNAPSHOT


def compare(old_path, new_path, allow_snapshot, failures, notes):
    """Line by line. With allow_snapshot, an item that accesses ERROR_SNAPSHOT
    in both files may change its expected data and PSLVERR."""
    old = read_lines(old_path)
    new = read_lines(new_path)
    if len(old) != len(new):
        failures.append(f"{new_path}: {len(new)} lines, {old_path} has {len(old)}")
    for number, (before, after) in enumerate(zip(old, new), 1):
        if before == after:
            continue
        # Kind, delay and address are the low 32 bits and must stay
        if (allow_snapshot and snapshot_access(before, old_path, number)
                and snapshot_access(after, new_path, number)
                and int(before, 16) & 0xFFFFFFFF == int(after, 16) & 0xFFFFFFFF):
            notes.append(f"{new_path}:{number}: access to 0x88, {before} became {after}")
            continue
        failures.append(f"{new_path}:{number}: {after}, {old_path} has {before}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--generator", required=True, help="the patched model's gen_cases.py")
    parser.add_argument("--scratch", required=True, help="folder for the regenerated cases")
    parser.add_argument("--cases", default="tests/cases/release_1_2")
    parser.add_argument("--released", default="tests/cases")
    parser.add_argument("--released-runs", default="tb/plusargs.txt")
    parser.add_argument("--runs", default="eco/runs.txt")
    parser.add_argument("--prefix", default="release_1_2/")
    args = parser.parse_args()

    failures = []
    notes = []
    try:
        released = run_names(args.released_runs)
        runs = run_names(args.runs, args.prefix)
        for name in released:
            if name not in runs:
                failures.append(f"{args.runs}: release 1.1's run {name} is missing")

        # The patched model must write exactly the committed cases
        scratch = Path(args.scratch)
        if scratch.exists():
            for old in scratch.glob("*.hex"):
                old.unlink()
        result = subprocess.run([sys.executable, args.generator, "--out", str(scratch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"the patched model failed:\n{result.stdout}{result.stderr}")
        generated = sorted(path.name for path in scratch.glob("*.hex"))
        committed = sorted(path.name for path in Path(args.cases).glob("*.hex"))
        for name in sorted(set(generated) - set(committed)):
            failures.append(f"{args.cases}/{name}: missing, the patched model writes it")
        for name in sorted(set(committed) - set(generated)):
            failures.append(f"{args.cases}/{name}: the patched model does not write it")
        for name in runs:
            for kind in KINDS:
                if f"{name}_{kind}.hex" not in generated:
                    failures.append(f"{args.runs}: run {name} has no {kind} file")
        for name in sorted(set(generated) & set(committed)):
            compare(scratch / name, Path(args.cases) / name, False, failures, notes)

        # Release 1.1's runs may differ only in accesses to ERROR_SNAPSHOT
        for name in released:
            for kind in KINDS:
                compare(Path(args.released) / f"{name}_{kind}.hex",
                        Path(args.cases) / f"{name}_{kind}.hex", kind == "items", failures,
                        notes)
    except CheckError as error:
        failures.append(str(error))

    for line in notes:
        print(f"0x88  {line}")
    for line in failures[:SHOWN]:
        print(f"FAIL  {line}")
    if len(failures) > SHOWN:
        print(f"FAIL  and {len(failures) - SHOWN} more differences")
    if failures:
        print(f"eco cases: {len(failures)} differences")
        return 1
    print(f"eco cases: {len(runs)} runs as the patched model writes them, "
          f"release 1.1's {len(released)} runs changed in {len(notes)} accesses to 0x88 only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
