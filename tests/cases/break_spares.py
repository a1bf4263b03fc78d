#!/usr/bin/env python3
"""Copy a final DEF and netlist with one spare-cell fault, to see the spare check fail."""

import argparse
import math
import os
import re
import sys


class BreakError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# DEF

class Def:
    """The DEF's text with its COMPONENTS and NETS sections as editable entries."""

    def __init__(self, text):
        self.text = text
        self.units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        self.components = self.entries("COMPONENTS")
        self.nets = self.entries("NETS")
        self.index()
        self.pin_nets = {unescape(net) for net in re.findall(r"^\s*- \S+ \+ NET (\S+)", self.section("PINS"), re.M)}

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", self.text, re.M | re.S)
        if not match:
            raise BreakError(f"no {name} section")
        return match.group(1)

    def entries(self, name):
        found = {}
        for chunk in self.section(name).split(";")[:-1]:
            match = re.match(r"\s*- (\S+)", chunk)
            if not match:
                raise BreakError(f"{name} entry not understood: {chunk[:80]}")
            found[unescape(match.group(1))] = chunk.strip()
        return found

    def write(self, path):
        text = self.text
        for name, entries in (("COMPONENTS", self.components), ("NETS", self.nets)):
            body = "".join(f"    {entry} ;\n" for entry in entries.values())
            text = re.sub(rf"^{name} \d+ ;\n.*?^END {name}", lambda _: f"{name} {len(entries)} ;\n{body}END {name}",
                          text, count=1, flags=re.M | re.S)
        with open(path, "w") as handle:
            handle.write(text)

    @staticmethod
    def split(entry):
        """Head (name and connections) and the rest (properties and wires) of a net entry."""
        parts = re.split(r"(\s\+\s)", entry, maxsplit=1)
        return parts[0], "".join(parts[1:])

    def index(self):
        self.where = {}
        for net in self.nets:
            for connection in self.connections(net):
                self.where[connection] = net

    def connections(self, net):
        return [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", self.split(self.nets[net])[0])]

    def net_of(self, inst, pin):
        return self.where.get((inst, pin))

    def take(self, net, inst, pin):
        """Remove a connection from a net and return its text."""
        head, rest = self.split(self.nets[net])
        for match in re.finditer(r"\s*\( (\S+) (\S+) \)", head):
            if (unescape(match.group(1)), match.group(2)) == (inst, pin):
                self.nets[net] = head[:match.start()] + head[match.end():] + rest
                del self.where[(inst, pin)]
                return match.group(0).strip()
        raise BreakError(f"net {net} has no connection {inst} {pin}")

    def give(self, net, connection):
        head, rest = self.split(self.nets[net])
        self.nets[net] = f"{head} {connection}" + rest
        inst, pin = re.match(r"\( (\S+) (\S+) \)", connection).groups()
        self.where[(unescape(inst), pin)] = net

    def place(self, inst):
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", self.components[inst])
        if not match:
            raise BreakError(f"{inst} is not placed")
        return int(match.group(1)) / self.units, int(match.group(2)) / self.units

    def master(self, inst):
        return self.components[inst].split()[2]


# Netlist

def statement(text, name):
    """The instance statement of a cell, by its unescaped name."""
    pattern = re.compile(r"^[ \t]*\w+[ \t]+\\?" + re.escape(name) + r"[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
    match = pattern.search(text)
    if not match:
        raise BreakError(f"the netlist has no instance {name}")
    return match


def pin_expression(text, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text)
    if not match:
        raise BreakError(f"no pin {pin} in {text[:80]}")
    return match


def replace_pin(text, pin, expression):
    match = pin_expression(text, pin)
    return text[:match.start(1)] + expression + text[match.end(1):]


# Faults

def remove_group(layout, netlist, group):
    prefix = f"spare_g{group:02d}_"
    members = [name for name in layout.components if name.startswith(prefix)]
    if not members:
        raise BreakError(f"no cell named {prefix}*")

    # Each flop's scan output net joins its scan input net, so the chain runs past it.
    for flop in sorted(name for name in members if re.search(r"_flop\d+$", name)):
        into = layout.net_of(flop, "SI")
        out = layout.net_of(flop, "QN")
        if into is None or out is None:
            raise BreakError(f"{flop} is not on a scan chain")
        if out in layout.pin_nets:
            raise BreakError(f"{flop} drives a port, pick another group")
        layout.take(out, flop, "QN")
        for inst, pin in layout.connections(out):
            layout.give(into, layout.take(out, inst, pin))
        del layout.nets[out]

        match = statement(netlist, flop)
        flop_text = match.group(0)
        into_text = pin_expression(flop_text, "SI").group(1).strip()
        out_text = pin_expression(flop_text, "QN").group(1).strip()
        netlist = netlist[:match.start()] + netlist[match.end():]
        netlist, count = re.subn(r"\(\s*" + re.escape(out_text) + r"\s*\)", lambda _: f"({into_text})", netlist)
        print(f"{flop}: its scan input net {into} now feeds what its output net {out} fed ({count} pins)")

    # The rest of the group, and every connection and net of it
    for name in members:
        del layout.components[name]
        if not re.search(r"_flop\d+$", name):
            match = statement(netlist, name)
            netlist = netlist[:match.start()] + netlist[match.end():]
    touched = set()
    for (inst, pin), net in list(layout.where.items()):
        if inst.startswith(prefix):
            layout.take(net, inst, pin)
            touched.add(net)
    for net in touched:
        if not layout.connections(net):
            del layout.nets[net]
    print(f"removed the {len(members)} cells of spare_g{group:02d}")
    return netlist


def flop_data(layout, netlist, flop):
    if flop not in layout.components:
        raise BreakError(f"no cell {flop}")
    tie_net = layout.net_of(flop, "D")
    if tie_net is None:
        raise BreakError(f"{flop} has no D net")

    # The data net of the nearest functional scan flop whose data comes from logic
    x, y = layout.place(flop)
    candidates = []
    for name in layout.components:
        if name.startswith("spare_") or not layout.master(name).startswith("SDF"):
            continue
        flop_x, flop_y = layout.place(name)
        candidates.append((abs(flop_x - x) + abs(flop_y - y), name))
    for _, name in sorted(candidates):
        net = layout.net_of(name, "D")
        cells = [inst for inst, _ in layout.connections(net) if inst != "PIN"] if net else []
        if net and not any(inst.startswith("spare_") or layout.master(inst).startswith("TIE") for inst in cells):
            break
    else:
        raise BreakError("no functional flop with its data from logic")

    layout.give(net, layout.take(tie_net, flop, "D"))
    target = pin_expression(statement(netlist, name).group(0), "D").group(1).strip()
    match = statement(netlist, flop)
    netlist = netlist[:match.start()] + replace_pin(match.group(0), "D", target) + netlist[match.end():]
    distance = math.fsum(abs(a - b) for a, b in zip(layout.place(name), (x, y)))
    print(f"{flop}: D moved from {tie_net} onto {net}, the data input of {name} ({distance:.1f} um away)")
    return netlist


def add_pin(text, pin, expression):
    """An instance statement with one more pin connection."""
    end = text.rindex(");")
    return text[:end].rstrip() + f",\n    .{pin}({expression})" + text[end:]


SPLICED_KINDS = ("INVx", "BUFx", "NAND2x", "NOR2x", "AND2x", "OR2x")


def use_spare(layout, netlist, spare):
    """Splice a spare inverter or buffer in front of the nearest functional input pin A, as a metal-only ECO
    would, and return the list row of the spare."""
    if spare not in layout.components or not layout.master(spare).startswith(("INVx", "BUFx")):
        raise BreakError(f"{spare} is no spare inverter or buffer")
    tie_net = layout.net_of(spare, "A")
    if tie_net is None or layout.net_of(spare, "Y") is not None:
        raise BreakError(f"{spare} is not tied with its output open")

    # The nearest functional gate whose input A is on a net of other functional cells
    x, y = layout.place(spare)
    candidates = []
    for name in layout.components:
        if name.startswith(("spare_", "clkbuf", "clkload")) or not layout.master(name).startswith(SPLICED_KINDS):
            continue
        net = layout.net_of(name, "A")
        if net is None or net.startswith("clknet") or net in layout.pin_nets:
            continue
        cells = [inst for inst, _ in layout.connections(net) if inst != "PIN"]
        if len(cells) < 2 or any(inst.startswith("spare_") or layout.master(inst).startswith("TIE") for inst in cells):
            continue
        load_x, load_y = layout.place(name)
        candidates.append((abs(load_x - x) + abs(load_y - y), name, net))
    if not candidates:
        raise BreakError("no functional gate with an input A on logic")
    distance, load, net = min(candidates)

    # The DEF: the spare's input off its tie onto the net, and a new net from its output to the load
    output = f"eco_{spare}_y"
    layout.give(net, layout.take(tie_net, spare, "A"))
    moved = layout.take(net, load, "A")
    layout.nets[output] = f"- {output} ( {spare} Y ) {moved}"
    layout.where[(spare, "Y")] = output
    layout.where[(load, "A")] = output

    # The netlist alike
    match = statement(netlist, load)
    source = pin_expression(match.group(0), "A").group(1).strip()
    netlist = netlist[:match.start()] + replace_pin(match.group(0), "A", output) + netlist[match.end():]
    match = statement(netlist, spare)
    text = add_pin(replace_pin(match.group(0), "A", source), "Y", output)
    netlist = netlist[:match.start()] + text + netlist[match.end():]
    first_wire = re.search(r"^[ \t]*wire[ \t]", netlist, re.M)
    if not first_wire:
        raise BreakError("the netlist declares no wire")
    netlist = netlist[:first_wire.start()] + f" wire {output};\n" + netlist[first_wire.start():]
    print(f"{spare}: A moved from {tie_net} onto {net}, Y drives {load} A on the new net {output} "
          f"({distance:.1f} um away)")
    return netlist, (spare, layout.master(spare), {"A": net, "Y": output}, f"repeater in front of {load}")


def still_tied_row(layout, spare):
    """A list row for a spare that the ECO leaves tied, with the nets it is on and its output open."""
    if spare not in layout.components or not layout.master(spare).startswith(("INVx", "BUFx")):
        raise BreakError(f"{spare} is no spare inverter or buffer")
    pins = {"A": layout.net_of(spare, "A"), "Y": layout.net_of(spare, "Y") or ""}
    if pins["A"] is None:
        raise BreakError(f"{spare} has no net on A")
    print(f"{spare}: listed as used, left with A on {pins['A']} and Y {pins['Y'] or 'open'}")
    return spare, layout.master(spare), pins, "listed, left tied"


def write_used(path, rows):
    lines = ["# Spares used by a test ECO, written by tests/cases/break_spares.py", "instance\tmaster\tpins\tuse"]
    for name, master, pins, use in rows:
        lines.append("\t".join([name, master, ",".join(f"{pin}={net}" for pin, net in sorted(pins.items())), use]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="path of the copies without suffix (.def and .v are added)")
    parser.add_argument("--used-list", help="with --use-spare: where to write the list of used spares")
    parser.add_argument("--leave-out", action="append", default=[], metavar="SPARE",
                        help="with --use-spare: a used spare that the list leaves out")
    parser.add_argument("--list-tied", action="append", default=[], metavar="SPARE",
                        help="with --use-spare: a spare that the list names as used but the ECO leaves tied")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--remove-group", type=int, metavar="NUMBER",
                       help="remove spare group NUMBER, its flops taken out of their chains")
    fault.add_argument("--flop-data", metavar="FLOP", help="move this spare flop's D onto a functional data net")
    fault.add_argument("--use-spare", action="append", metavar="SPARE",
                       help="splice this spare inverter or buffer in front of a functional input, as an ECO")
    args = parser.parse_args()
    if args.use_spare and not args.used_list:
        parser.error("--use-spare needs --used-list")

    try:
        with open(args.def_file) as handle:
            layout = Def(handle.read())
        with open(args.netlist) as handle:
            netlist = handle.read()
        rows = []
        if args.remove_group is not None:
            netlist = remove_group(layout, netlist, args.remove_group)
        elif args.flop_data:
            netlist = flop_data(layout, netlist, args.flop_data)
        else:
            for spare in args.use_spare:
                netlist, row = use_spare(layout, netlist, spare)
                if spare not in args.leave_out:
                    rows.append(row)
            rows += [still_tied_row(layout, spare) for spare in args.list_tied]
    except (BreakError, OSError, AttributeError) as error:
        print(f"break_spares: {error}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out + ".def")
    with open(args.out + ".v", "w") as handle:
        handle.write(netlist)
    if args.use_spare:
        write_used(args.used_list, rows)
        print(f"wrote {args.used_list} with {len(rows)} rows")
    print(f"wrote {args.out}.def and {args.out}.v")
    return 0


if __name__ == "__main__":
    sys.exit(main())
