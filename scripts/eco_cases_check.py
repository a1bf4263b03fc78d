#!/usr/bin/env python3
"""Hold the patched model's cases of the released bench runs to the committed ones, apart from
bit 30 (LOST) of the data that reads of ERROR_SNAPSHOT expect."""

import argparse
import json
import sys
from pathlib import Path

KINDS = ("items", "snaps", "beats")
SHOWN = 10

# Item layout of model/gen_cases.py: kind in [3:0], payload from bit 20
APB_READ = 4
PAYLOAD = 20
ADDRESS_MASK = 0xFFC
ERROR_SNAPSHOT = 0x88
LOST = 30
# A read's expected data, and the second value of a read that may show either of two
EXPECTED_LOW = 12
EITHER_FLAG = 45
SECOND_LOW = 48


class CheckError(Exception):
    pass


def released_runs(design):
    """Case names of the released bench runs, from +test and +seed."""
    try:
        plusargs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the bench runs of {design}: {error}")
    names = []
    for line in plusargs:
        args = dict(word[1:].split("=", 1) for word in line.split()
                    if word.startswith("+") and "=" in word)
        if "test" not in args or "/" in args["test"]:
            raise CheckError(f"{design}: not a run on the committed cases: {line}")
        names.append(args["test"] + (f"_{args['seed']}" if "seed" in args else ""))
    if not names:
        raise CheckError(f"{design}: no bench runs")
    return names


def lost_bits(word):
    """The payload bits that may differ in an item: bit 30 of the data of a read of
    ERROR_SNAPSHOT, and of its second value when it may show either of two."""
    if word & 0xF != APB_READ:
        return 0
    payload = word >> PAYLOAD
    if payload & ADDRESS_MASK != ERROR_SNAPSHOT:
        return 0
    bits = 1 << (EXPECTED_LOW + LOST)
    if payload >> EITHER_FLAG & 1:
        bits |= 1 << (SECOND_LOW + LOST)
    return bits << PAYLOAD


def parse(text):
    if text.startswith("//"):
        return None
    try:
        return int(text, 16)
    except ValueError:
        raise CheckError(f"not a hex word: {text!r}")


def compare(committed, patched, kind, failures):
    """Returns the number of lines that differ only in an allowed bit, or None on a failure."""
    try:
        before = committed.read_text().split("\n")
        after = patched.read_text().split("\n")
    except OSError as error:
        raise CheckError(str(error))
    allowed = 0
    for number, (old, new) in enumerate(zip(before, after), 1):
        if old == new:
            continue
        try:
            old_word, new_word = parse(old), parse(new)
        except CheckError as error:
            failures.append(f"{patched}:{number}: {error}")
            return None
        if kind == "items" and old_word is not None and new_word is not None:
            changed = old_word ^ new_word
            if changed & ~lost_bits(old_word) == 0:
                allowed += 1
                continue
        failures.append(f"{patched}:{number}: {new}, {committed} has {old}")
        return None
    if len(before) != len(after):
        failures.append(f"{patched}: {len(after)} lines, {committed} has {len(before)}")
        return None
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="cases written by the patched model")
    parser.add_argument("--committed", default="tests/cases")
    parser.add_argument("--design", default="designs/ce_top.json", help="the released run list")
    args = parser.parse_args()

    failures = []
    counts = {}
    try:
        runs = released_runs(args.design)
        for name in runs:
            for kind in KINDS:
                committed = Path(args.committed) / f"{name}_{kind}.hex"
                patched = Path(args.patched) / f"{name}_{kind}.hex"
                for path in (committed, patched):
                    if not path.is_file():
                        failures.append(f"{path}: missing, {args.design} runs {name}")
                if committed.is_file() and patched.is_file():
                    allowed = compare(committed, patched, kind, failures)
                    if allowed is not None:
                        counts[name] = counts.get(name, 0) + allowed
    except CheckError as error:
        failures.append(str(error))

    for line in failures[:SHOWN]:
        print(f"FAIL  {line}")
    if len(failures) > SHOWN:
        print(f"FAIL  and {len(failures) - SHOWN} more differences")
    if failures:
        print(f"eco cases: {len(failures)} differences")
        return 1
    changed = ", ".join(f"{name} {count}" for name, count in counts.items() if count) or "none"
    print(f"eco cases: {len(runs)} runs of {args.design}, {len(runs) * len(KINDS)} files of "
          f"{args.patched} as {args.committed} holds them, but for LOST in reads of "
          f"ERROR_SNAPSHOT (lines: {changed})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
