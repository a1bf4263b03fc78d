#!/usr/bin/env python3
"""Write or check the SHA-256 sums of a release's layout files in a build folder."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SUM_LINE = re.compile(r"([0-9a-f]{64})  (\S+)")


class SumsError(Exception):
    pass


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_sums(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise SumsError(f"cannot read {path}: {error}")
    sums = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = SUM_LINE.fullmatch(line)
        if not match:
            raise SumsError(f"{path}:{number}: line not understood: {line}")
        digest, name = match.groups()
        if name in sums:
            raise SumsError(f"{path}:{number}: {name} listed twice")
        sums[name] = digest
    if not sums:
        raise SumsError(f"{path}: no sum")
    return sums


def write(args):
    lines = [f"# SHA-256 of {args.release}'s final layouts and netlists, from {args.origin}.",
             "# Written by scripts/release_sums.py (make release-sums), not by hand.",
             ""]
    for name in args.names:
        path = args.build / name
        try:
            lines.append(f"{file_sum(path)}  {name}")
        except OSError as error:
            print(f"FAIL  {name}: cannot read {path}: {error}")
            return 1
    args.sums.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def check(args):
    try:
        sums = read_sums(args.sums)
    except SumsError as error:
        print(f"FAIL  {error}")
        print("release sums failed")
        return 1

    failed = False
    unchecked = sorted(set(sums) - set(args.names))
    if unchecked:
        print(f"FAIL  {args.sums} lists files that the check does not name: {', '.join(unchecked)}")
        failed = True
    for name in args.names:
        path = args.build / name
        if name not in sums:
            print(f"FAIL  {name}: no sum in {args.sums}")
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
    print("release sums " + ("failed" if failed else "passed") + f" against {args.sums}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--sums", required=True, type=Path, help="file of sums, one 'SUM  NAME' a line")
    parser.add_argument("--build", required=True, type=Path, help="build folder that the names are relative to")
    parser.add_argument("--release", default="the release", help="release named in a written file's header")
    parser.add_argument("--origin", default="", help="build that a written file's sums come from")
    parser.add_argument("names", nargs="+", help="files, relative to the build folder")
    args = parser.parse_args()
    if args.action == "write":
        if not args.origin:
            parser.error("write needs --origin")
        return write(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
