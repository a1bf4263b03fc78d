#!/usr/bin/env python3
"""Compare two Liberty views of a level: the first entry of every delay, transition and constraint table, by port group."""

import argparse
import fnmatch
import re
import sys

KINDS = "cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint"
GROUPS = [("scan_*", "scan"), ("apb_*", "APB"), ("fetch_*", "fetch"), ("axi_*", "AXI"), ("upd_*", "micro-engine"),
          ("cmd_*", "micro-engine"), ("de_*", "draw engine")]


def block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def first_entries(path):
    text = open(path).read()
    entries = {}
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = text[pin.end():block_end(text, pin.end())]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            arc = body[timing.end():block_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', arc)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', arc)
            key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "")
            for table in re.finditer(rf"({KINDS})\s*\(\s*\w*\s*\)\s*\{{(.*?)\}}", arc, re.S):
                value = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', table.group(2))
                if value:
                    entries[key + (table.group(1),)] = float(value.group(1))
    if not entries:
        sys.exit(f"compare_views: no timing tables in {path}")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threshold", type=float, default=20.0, help="a change counts above this, in the views' time unit")
    args = parser.parse_args()

    before = first_entries(args.before)
    after = first_entries(args.after)
    common = sorted(set(before) & set(after))
    print(f"{len(before)} tables before, {len(after)} after, {len(common)} in both")
    if len(common) != len(before) or len(common) != len(after):
        print("tables only before:", len(set(before) - set(after)), "only after:", len(set(after) - set(before)))
    groups = {}
    for key in common:
        group = next((name for pattern, name in GROUPS if fnmatch.fnmatch(key[0], pattern)), "clocks and others")
        change = after[key] - before[key]
        row = groups.setdefault(group, [0, 0, 0.0, None])
        row[0] += 1
        row[1] += abs(change) > args.threshold
        if row[3] is None or abs(change) > abs(row[2]):
            row[2] = change
            row[3] = key
    print(f"{'group':18} {'tables':>7} {'over':>6}  largest change")
    for group, (count, over, change, key) in sorted(groups.items()):
        print(f"{group:18} {count:7} {over:6}  {change:+.1f} on {key[0]} from {key[1]} ({key[2]}, {key[3]})")


if __name__ == "__main__":
    main()
