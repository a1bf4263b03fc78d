#!/usr/bin/env python3
"""Count the standard cells of each level by threshold voltage and hold SLVT to its share."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
BAR_WIDTH = 40


class NetlistError(Exception):
    pass


# Netlist reading

def plain(name):
    return name[1:] if name.startswith("\\") else name


def skip_group(items, position):
    """Return the position after the bracket group that opens at position."""
    depth = 0
    while position < len(items):
        if items[position] in "([{":
            depth += 1
        elif items[position] in ")]}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise NetlistError("unbalanced brackets")


def statement_end(items, position):
    depth = 0
    while position < len(items):
        item = items[position]
        if item in "([{":
            depth += 1
        elif item in ")]}":
            depth -= 1
        elif item == ";" and depth == 0:
            return position
        elif item in ("endmodule", "module"):
            break
        position += 1
    raise NetlistError(f"statement without a semicolon near '{' '.join(items[position - 8:position])}'")


def parse_instances(statement):
    master = statement[0]
    if not IDENTIFIER.match(master):
        raise NetlistError(f"cannot read the statement '{' '.join(statement[:8])}'")
    instances = []
    position = 1
    if statement[position] == "#":
        position = skip_group(statement, position + 1)
    while True:
        name = statement[position]
        if not IDENTIFIER.match(name) or statement[position + 1] != "(":
            raise NetlistError(f"cannot read the instance in '{' '.join(statement[:8])}'")
        instances.append((plain(master), plain(name)))
        position = skip_group(statement, position + 1)
        if statement[position] == ";":
            return instances
        if statement[position] != ",":
            raise NetlistError(f"cannot read the instance in '{' '.join(statement[:8])}'")
        position += 1


def read_netlist(path):
    """Return the (master, name) instances of every module of a structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    items = TOKEN.findall(text)
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        name = plain(items[position + 1])
        position = statement_end(items, position + 1) + 1
        instances = []
        while position < len(items) and items[position] != "endmodule":
            end = statement_end(items, position)
            if items[position] not in DECLARATIONS:
                instances += parse_instances(items[position:end + 1])
            position = end + 1
        if position >= len(items):
            raise NetlistError(f"{path}: module {name} has no endmodule")
        modules[name] = instances
        position += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(path, modules):
    used = {master for instances in modules.values() for master, _ in instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path}: expected one top module, found {', '.join(tops) or 'none'}")
    return tops[0]


# Counting

class Level:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.flavours = Counter()
        self.left_out = Counter()
        self.blocks = Counter()
        self.unknown = []

    @property
    def cells(self):
        return sum(self.flavours.values())


def count_module(level, modules, module, hardened, multiplier=1):
    for master, name in modules[module]:
        cell = STANDARD_CELL.match(master)
        if PHYSICAL_ONLY.match(master):
            level.left_out[("physical-only", master)] += multiplier
        elif cell and cell.group(1) in dict(FLAVOURS):
            level.flavours[cell.group(1)] += multiplier
        elif MACRO.match(master):
            level.left_out[("macro", master)] += multiplier
        elif master in hardened:
            level.left_out[("hardened block", master)] += multiplier
            level.blocks[master] += multiplier
        elif master in modules:
            count_module(level, modules, master, hardened, multiplier)
        else:
            level.unknown.append((master, name))


def share_text(slvt, cells):
    return f"{100.0 * slvt / cells:.2f}%" if cells else "-"


def bar(slvt, cells, limit):
    """One character per 2.5% of cells, with the limit marked."""
    filled = round(BAR_WIDTH * slvt / cells) if cells else 0
    mark = round(BAR_WIDTH * limit / 100.0)
    return "".join("#" if index < filled else "|" if index == mark else "." for index in range(BAR_WIDTH))


def row(name, cells, counts, share, picture, result):
    return (f"{name:<10} {cells:>8} {counts[0]:>8} {counts[1]:>8} {counts[2]:>8} {share:>8}  "
            f"{picture}  {result}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="final netlist of each level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of a level, in percent")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block that a level may instance without its netlist being given")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failures = 0
    try:
        # Levels, then the cells of each
        netlists = []
        for path in args.netlists:
            modules = read_netlist(path)
            netlists.append((path, modules, top_module(path, modules)))
        hardened = {top for _, _, top in netlists} | set(args.block)
        levels = []
        for path, modules, top in netlists:
            level = Level(top, path)
            count_module(level, modules, top, hardened - {top})
            levels.append(level)
    except (NetlistError, OSError, UnicodeDecodeError, IndexError) as error:
        say(f"FAIL  {type(error).__name__}: {error}")
        say("SLVT SHARE FAIL (a netlist could not be read)")
        write_report(args.report, lines)
        return 1

    say(f"Standard cells by threshold voltage, limit {args.limit:g}% SLVT at each level")
    say("Counted: logic and sequential cells, clock and repair buffers, tie cells.")
    say("Not counted: physical-only cells (TAPCELL, FILLER, DECAP), SRAM macros and hardened blocks.")
    for level in levels:
        say(f"  {level.name}: {level.path}")
    say()
    say(row("level", "cells", [name for _, name in FLAVOURS], "share", "0%" + " " * (BAR_WIDTH - 6) + "100%",
            "result"))

    # One row per level, on its own cells only
    for level in levels:
        counts = [level.flavours[flavour] for flavour, _ in FLAVOURS]
        slvt = level.flavours["SL"]
        over = slvt * 100.0 > args.limit * level.cells
        passed = level.cells > 0 and not over and not level.unknown
        say(row(level.name, level.cells, counts, share_text(slvt, level.cells),
                bar(slvt, level.cells, args.limit), "PASS" if passed else "FAIL"))

    # Whole hierarchy, for information
    by_name = {level.name: level for level in levels}
    for level in levels:
        if not level.blocks:
            continue
        missing = [block for block in level.blocks if block not in by_name]
        if missing:
            say(f"{'hierarchy':<10} not summed: no netlist given for {', '.join(missing)}")
            continue
        total = Counter(level.flavours)
        for block, count in level.blocks.items():
            for flavour, number in by_name[block].flavours.items():
                total[flavour] += count * number
        cells = sum(total.values())
        counts = [total[flavour] for flavour, _ in FLAVOURS]
        say(row("hierarchy", cells, counts, share_text(total["SL"], cells),
                bar(total["SL"], cells, args.limit), "info"))
        parts = " + ".join(f"{block} x{count}" for block, count in sorted(level.blocks.items()))
        say(f"{'':<10} ({parts} + {level.name} own cells)")
    say()

    # What was left out, and every failure
    for level in levels:
        left_out = ", ".join(f"{count} {master} ({kind})" for (kind, master), count in sorted(level.left_out.items()))
        say(f"{level.name} not counted: {left_out or 'nothing'}")
    for level in levels:
        slvt = level.flavours["SL"]
        if level.cells == 0:
            say(f"FAIL  {level.name}: no standard cells found")
            failures += 1
        elif slvt * 100.0 > args.limit * level.cells:
            say(f"FAIL  {level.name}: SLVT {slvt} of {level.cells} cells is {share_text(slvt, level.cells)}, "
                f"above {args.limit:g}%")
            failures += 1
        if level.unknown:
            masters = Counter(master for master, _ in level.unknown)
            examples = ", ".join(f"{master} ({count})" for master, count in masters.most_common(5))
            say(f"FAIL  {level.name}: {len(level.unknown)} instances of a master that is not an RVT, LVT or SLVT "
                f"cell, physical-only cell, macro or hardened block: {examples}")
            failures += 1

    say(f"SLVT SHARE {'PASS' if failures == 0 else f'FAIL ({failures} failed)'}")
    write_report(args.report, lines)
    return 0 if failures == 0 else 1


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
