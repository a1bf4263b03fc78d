#!/usr/bin/env python3
"""Write the spare cells of a final layout as the hand-off's spare-cell report."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError  # noqa: E402
from scan_description import TraceError, trace  # noqa: E402
from scan_flush import Level, read_netlist  # noqa: E402
from spare_check import SPARE, read_def  # noqa: E402

TIE_NETS = {"tielo": "low", "tiehi": "high"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="the level's netlist as handed over")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block in the level")
    parser.add_argument("--run", required=True, help="the layout run of the files")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only ECO uses (tab-separated, header "
                        "instance, master, pins, use)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        components, _, _ = read_def(args.def_file)

        # Chains as the scan description traces them
        blocks = {}
        for path in args.block:
            for name, module in read_netlist(path).items():
                blocks[name] = {"chains": trace(Level(module), {})[0]}
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        level = Level(modules[args.top])
        chains, _, masters = trace(level, blocks)
    except (CheckError, TraceError, KeyError, IndexError, ValueError, OSError) as error:
        sys.exit(f"spare_report: {error}")

    # What each spare that an ECO took now does
    uses = {}
    if args.used_spares:
        try:
            with open(args.used_spares) as handle:
                rows_read = [line.split("\t") for line in handle.read().splitlines()
                             if line.strip() and not line.startswith("#")]
        except OSError as error:
            sys.exit(f"spare_report: {error}")
        if not rows_read or rows_read[0] != ["instance", "master", "pins", "use"]:
            sys.exit(f"spare_report: {args.used_spares} has no header instance, master, pins, use")
        for fields in rows_read[1:]:
            if len(fields) != 4:
                sys.exit(f"spare_report: {args.used_spares}: line not understood: {fields}")
            uses[fields[0]] = f"{fields[3]} ({fields[2]})"

    place = {}
    for chain in chains:
        for position, (name, clock, _) in enumerate(chain["flops"], 1):
            place[name] = (clock, chain["index"], position)

    # Spare cells of the DEF and the netlist, which must be the same
    spares = sorted(name for name in components if name.startswith("spare_"))
    in_netlist = sorted(name for name in masters if name.startswith("spare_"))
    if spares != in_netlist:
        differ = sorted(set(spares) ^ set(in_netlist))
        sys.exit(f"spare_report: the DEF and the netlist differ in {len(differ)} spare cells, such as {differ[0]}")
    if not spares:
        sys.exit(f"spare_report: no spare cell in {args.def_file}")
    unnamed = [name for name in spares if not SPARE.match(name)]
    if unnamed:
        sys.exit(f"spare_report: {len(unnamed)} spare cells are not named by group and kind, such as {unnamed[0]}")

    # The tie net that each gate's inputs and each flop's data input sit on
    tie_of_net = {}
    for name in spares:
        kind = SPARE.match(name).group(2)
        if kind in TIE_NETS:
            for bits in level.pins[name].values():
                tie_of_net[level.net(bits[0])] = (name, TIE_NETS[kind])
    ties = {}
    for name in spares:
        kind = SPARE.match(name).group(2)
        if kind in TIE_NETS:
            continue
        # A gate's outputs are open, so its connected pins are its inputs.
        inputs = ["D"] if kind == "flop" else list(level.pins[name])
        found = {tie_of_net.get(level.net(level.pins[name][pin][0]), (None, "other"))[1]
                 for pin in inputs if level.pins[name].get(pin)}
        ties[name] = "/".join(sorted(found)) or "none"

    # A group's domain is that of its flops.
    group_domains = defaultdict(set)
    for name in spares:
        match = SPARE.match(name)
        if match.group(2) == "flop":
            if name not in place:
                sys.exit(f"spare_report: {name} is on no chain")
            group_domains[match.group(1)].add(place[name][0])

    rows = []
    for name in spares:
        component = components[name]
        if component["x"] is None:
            sys.exit(f"spare_report: {name} is not placed")
        match = SPARE.match(name)
        if match.group(2) == "flop":
            domain, chain, position = place[name]
            chain, position = str(chain), str(position)
        else:
            domain = "/".join(sorted(group_domains.get(match.group(1), set()))) or "-"
            chain = position = "-"
        rows.append((name, masters[name], f"{component['x']:.3f}", f"{component['y']:.3f}", component["orient"],
                     ties.get(name, "-"), domain, chain, position, "used" if name in uses else "free"))

    groups = sorted({SPARE.match(name).group(1) for name in spares})
    kinds = defaultdict(int)
    for name in spares:
        kinds[SPARE.match(name).group(2)] += 1
    lengths = " ".join(str(len(chain["flops"])) for chain in chains)
    lines = [
        f"# Spare cells of {args.top}, from {os.path.basename(args.def_file)} and {os.path.basename(args.netlist)} "
        f"({args.run})",
        "#",
        "# Each group spare_gNN has a low tie cell spare_gNN_tielo on net spare_gNN_low and a high one",
        "# spare_gNN_tiehi on net spare_gNN_high. Every input of a gate sits on one of them (the tie column),",
        "# and every gate output is open. A flop's D sits on the low net and its clock, scan enable and scan",
        "# links are connected, so a flop taken into use is already clocked and scanned.",
        "#",
        "# x and y give the lower-left corner in um as placed, with the orientation. A flop's domain is the",
        "# clock port that its clock pin is reached from, and its chain and position are those of the scan",
        "# description, counted from scan_in (position 1 takes scan_in first). A gate or tie cell is given",
        "# the domain of its group's flops.",
        "#",
        f"# {len(spares)} cells in {len(groups)} groups: " +
        ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())),
        f"# Chain lengths with the spare flops: {lengths}",
        "#",
        "# A spare that a metal-only ECO took is marked used (last column), its inputs are off the ties, and",
        "# it is listed here with what it now does and its pins.",
    ]
    missing = sorted(set(uses) - set(spares))
    if missing:
        sys.exit(f"spare_report: {missing[0]} is listed as used but is no spare cell of {args.def_file}")
    lines += [f"#   {name}: {use}" for name, use in sorted(uses.items())]
    lines += [f"# {len(uses)} spares used, {len(spares) - len(uses)} free", ""]
    header = ("name", "cell", "x", "y", "orient", "tie", "domain", "chain", "position", "state")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_report: {args.top}: {len(spares)} spare cells in {len(groups)} groups, "
          f"{kinds.get('flop', 0)} flops on chains of lengths {lengths}")


if __name__ == "__main__":
    main()
