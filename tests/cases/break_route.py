#!/usr/bin/env python3
"""Copy a routed DEF with one known wiring fault, to see the route comparison fail."""

import argparse
import re
import sys


def net_statement(text, name):
    """Start and end of the NETS statement of one net."""
    section = text.index("\nNETS ")
    match = re.compile(r"^\s*- " + re.escape(name) + r"\s", re.M).search(text, section)
    if match is None:
        raise SystemExit(f"no net {name} in the NETS section")
    return match.start(), text.index(";", match.end())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--patch-net", help="net that gets an M1 patch at its first via onto M1")
    fault.add_argument("--lower-net", help="net whose first M7 segment is moved to M5")
    fault.add_argument("--truncate", action="store_true", help="cut the file in the middle of its nets")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()

    if args.truncate:
        section = text.index("\nNETS ")
        text = text[:section + (len(text) - section) // 2]
        print("cut the file in the middle of its NETS section")
    else:
        name = args.patch_net or args.lower_net
        start, end = net_statement(text, name)
        statement = text[start:end]
        if args.patch_net:
            via = re.search(r"NEW M1 (\( -?\d+ -?\d+ \)) VIA12", statement)
            if via is None:
                raise SystemExit(f"net {name} has no via onto M1")
            statement = statement + f"\n      NEW M1 {via.group(1)} RECT ( -9 2 9 26 )"
            print(f"added an M1 patch to {name} at {via.group(1)}")
        else:
            segment = re.search(r"(NEW|ROUTED) M7 (\( -?\d+ -?\d+ \) \( [-\d*]+ [-\d*]+ \))", statement)
            if segment is None:
                raise SystemExit(f"net {name} has no M7 segment")
            statement = statement[:segment.start()] + f"{segment.group(1)} M5 {segment.group(2)}" + \
                statement[segment.end():]
            print(f"moved the M7 segment {segment.group(2)} of {name} to M5")
        text = text[:start] + statement + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
