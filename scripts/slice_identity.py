#!/usr/bin/env python3
"""Compare the slice's built files with the SHA-256 sums that a release record lists."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SUM_LINE = re.compile(r"([0-9a-f]{64})  (\S+)")


class IdentityError(Exception):
    pass


def is_title(lines, index):
    underline = lines[index + 1].strip() if index + 1 < len(lines) else ""
    return bool(lines[index].strip()) and len(set(underline)) == 1 and underline[0] in "=-~^" \
        and len(underline) >= len(lines[index].strip())


def listed_sums(record, title):
    """Sums by file from the first literal block in the section with the given title."""
    try:
        lines = record.read_text().splitlines()
    except OSError as error:
        raise IdentityError(f"cannot read the record {record}: {error}")
    index = next((number for number in range(len(lines)) if lines[number].strip() == title and is_title(lines, number)),
                 None)
    if index is None:
        raise IdentityError(f"{record}: no section \"{title}\"")

    # The block follows the first paragraph that ends in "::" (a directive is not one), up to the first
    # line back at the margin.
    start = None
    for number in range(index + 2, len(lines)):
        if is_title(lines, number):
            break
        if lines[number].rstrip().endswith("::") and not lines[number].lstrip().startswith(".."):
            start = number
            break
    if start is None:
        raise IdentityError(f"{record}: no literal block in the section \"{title}\"")
    sums = {}
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if not line[0].isspace():
            break
        match = SUM_LINE.fullmatch(line.strip())
        if not match:
            raise IdentityError(f"{record}:{number + 1}: line not understood: {line.strip()}")
        digest, name = match.groups()
        if name in sums:
            raise IdentityError(f"{record}:{number + 1}: {name} listed twice")
        sums[name] = digest
    if not sums:
        raise IdentityError(f"{record}: the literal block in the section \"{title}\" lists no sum")
    return sums


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, type=Path, help="release record, reStructuredText")
    parser.add_argument("--section", required=True, help="title of the record's section with the sums")
    parser.add_argument("--build", required=True, type=Path, help="build folder that the listed names are relative to")
    parser.add_argument("names", nargs="+", help="files to compare, as the record names them")
    args = parser.parse_args()

    try:
        sums = listed_sums(args.record, args.section)
    except IdentityError as error:
        print(f"FAIL  {error}")
        return 1

    failed = False
    for name in args.names:
        path = args.build / name
        if name not in sums:
            print(f"FAIL  {name}: no sum in {args.record}, section \"{args.section}\"")
            failed = True
            continue
        try:
            digest = file_sum(path)
        except OSError as error:
            print(f"FAIL  {name}: cannot read {path}: {error}")
            failed = True
            continue
        if digest != sums[name]:
            print(f"FAIL  {name}: {path} has the sum {digest}, the record {sums[name]}")
            failed = True
        else:
            print(f"PASS  {name}: {digest}, as recorded")
    print("slice identity " + ("failed" if failed else "passed") + f" against {args.record}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
