#!/usr/bin/env python3
"""Copy the installed ASAP7 platform into the build, without the withdrawn 256x128 SRAM."""

import argparse
import gzip
import os
import shutil
import sys

WITHDRAWN = "fakeram_256x128"


def file_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--target", required=True)
    args = parser.parse_args()

    if not os.path.isfile(os.path.join(args.source, "config.mk")):
        sys.exit(f"error: no platform at {args.source}")

    # Fresh copy, leaving out every view of the withdrawn macro
    if os.path.exists(args.target):
        shutil.rmtree(args.target)
    removed = []

    def skip(folder, names):
        dropped = [name for name in names if WITHDRAWN in name]
        removed.extend(os.path.join(folder, name) for name in dropped)
        return dropped

    shutil.copytree(args.source, args.target, ignore=skip, symlinks=False)
    for path in removed:
        print(f"removed {os.path.relpath(path, args.source)}")
    if not removed:
        sys.exit(f"error: the source platform holds no {WITHDRAWN} view, so nothing was pruned")

    # Any remaining mention, also inside compressed Liberty or binary GDS, fails the build.
    found = []
    for folder, _, names in os.walk(args.target):
        for name in names:
            path = os.path.join(folder, name)
            if WITHDRAWN in name or WITHDRAWN.encode() in file_text(path):
                found.append(os.path.relpath(path, args.target))
    if found:
        for path in found:
            print(f"error: {path} still refers to {WITHDRAWN}", file=sys.stderr)
        sys.exit(1)
    print(f"{args.target}: no reference to {WITHDRAWN} remains")


if __name__ == "__main__":
    main()
