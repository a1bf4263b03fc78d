#!/usr/bin/env python3
"""Copy a final netlist or the platform with one known fault, to see the SLVT and capacity checks fail."""

import argparse
import os
import re
import sys

CELL = re.compile(r"^([ \t]*)(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_(R|L)([ \t]+\S+[ \t]*\()", flags=re.M)


def statement_end(text, position):
    """Position just after the semicolon that ends the statement starting at position."""
    while position < len(text):
        character = text[position]
        if character == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            return position + 1
        position += 1
    raise SystemExit("statement without a semicolon")


def rename_flavour(text, flavour, pick):
    """Give the standard cells whose place in file order passes pick another flavour."""
    cells = list(CELL.finditer(text))
    chosen = [match for index, match in enumerate(cells) if pick(index)]
    pieces = []
    last = 0
    for match in chosen:
        pieces.append(text[last:match.start()])
        pieces.append(f"{match.group(1)}{match.group(2)}_ASAP7_75t_{flavour}{match.group(4)}")
        last = match.end()
    pieces.append(text[last:])
    print(f"renamed {len(chosen)} of {len(cells)} standard cells to _ASAP7_75t_{flavour}")
    return "".join(pieces)


def rename_master(text, old, new):
    match = re.search(r"^([ \t]*)" + re.escape(old) + r"([ \t]+(\S+))", text, flags=re.M)
    if not match:
        raise SystemExit(f"no instance of {old}")
    print(f"instance {match.group(3)} is now of {new}")
    return text[:match.start()] + match.group(1) + new + match.group(2) + text[match.end():]


def remove_instance(text, name):
    match = re.search(r"^[ \t]*\S+[ \t]+\\?" + re.escape(name) + r"[ \t]*\(", text, flags=re.M)
    if not match:
        raise SystemExit(f"no instance {name}")
    end = statement_end(text, match.start())
    print(f"removed instance {name}")
    return text[:match.start()] + text[end:].lstrip("\n")


def platform_without(source, target, master, withdrawn_view=None):
    """Mirror the platform with links, leaving out every view of one macro."""
    left_out = 0
    for folder, _, names in os.walk(source):
        mirror = os.path.join(target, os.path.relpath(folder, source))
        os.makedirs(mirror, exist_ok=True)
        for name in names:
            if master in name:
                left_out += 1
                continue
            link = os.path.join(mirror, name)
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(os.path.abspath(os.path.join(folder, name)), link)
    if not left_out:
        raise SystemExit(f"the platform has no view of {master}")
    print(f"linked the platform into {target} without its {left_out} views of {master}")

    # A file of another macro under the withdrawn macro's name
    if withdrawn_view:
        folder, name = os.path.split(withdrawn_view)
        link = os.path.join(target, folder, re.sub(r"\d+x\d+", "256x128", name))
        os.symlink(os.path.abspath(os.path.join(source, withdrawn_view)), link)
        print(f"linked {withdrawn_view} as {os.path.relpath(link, target)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist to copy")
    parser.add_argument("--platform", help="platform folder to mirror")
    parser.add_argument("--out", required=True, help="broken netlist, or folder of the mirrored platform")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--slvt-share", type=float, metavar="FRACTION",
                       help="rename this fraction of the RVT and LVT cells to SLVT, spread through the netlist")
    fault.add_argument("--unknown-flavour", type=int, metavar="COUNT",
                       help="give the first COUNT standard cells the kit's SRAM threshold flavour")
    fault.add_argument("--withdrawn-macro", action="store_true",
                       help="make the first fakeram_256x64 instance a fakeram_256x128")
    fault.add_argument("--remove-instance", metavar="NAME", help="delete this instance")
    fault.add_argument("--without-macro", metavar="MASTER", help="leave this macro's views out of the platform")
    parser.add_argument("--withdrawn-view", metavar="PATH",
                        help="with --without-macro, also link this platform file under a 256x128 name")
    args = parser.parse_args()

    if args.without_macro:
        if not args.platform:
            parser.error("--without-macro needs --platform")
        platform_without(args.platform, args.out, args.without_macro, args.withdrawn_view)
        return 0
    if not args.netlist:
        parser.error("a netlist fault needs --netlist")

    with open(args.netlist) as handle:
        text = handle.read()
    if args.slvt_share is not None:
        share = args.slvt_share
        text = rename_flavour(text, "SL", lambda index: int((index + 1) * share) > int(index * share))
    elif args.unknown_flavour is not None:
        text = rename_flavour(text, "SRAM", lambda index: index < args.unknown_flavour)
    elif args.withdrawn_macro:
        text = rename_master(text, "fakeram_256x64", "fakeram_256x128")
    else:
        text = remove_instance(text, args.remove_instance)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
