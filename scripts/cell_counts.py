#!/usr/bin/env python3
"""Count the cells of one level: synthesized cells by RTL unit, and the cells that layout added by kind."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")

# Names that the layout flow gives the cells it inserts, by kind, in the order they are tried
INSERTED_KINDS = (
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|u_slice\d+_clock_delay)")),
    ("hold repair", re.compile(r"^hold\d+$")),
    ("setup repair", re.compile(r"^(rebuffer|split|remap|clone)\d+$")),
    ("electrical repair", re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")),
)
KIND_ORDER = ("port buffers", "clock tree", "setup repair", "hold repair", "electrical repair", "scan",
              "tie", "ECO cells", "used spares", "spare cells", "spare clock tree", "spare hold buffers", "other")
KIND_LABEL = {"used spares": "spare cells that an ECO uses as logic",
              "spare cells": "spare cells (ties, gates and flops)",
              "spare clock tree": "clock tree reaching only spare flops",
              "spare hold buffers": "hold buffers ending only at spare scan inputs"}
SPARE_KINDS = ("spare cells", "spare clock tree", "spare hold buffers")

# Spare cells by the names of the spares stage: spare_gNN_tielo and _tiehi, gates spare_gNN_<kind><n>,
# flops spare_gNN_flop<n>
SPARE_CELL = re.compile(r"^spare_g\d+_(tielo|tiehi|([a-z]+)\d+)$")

DECLARATION = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
CONSTANT = re.compile(r"^\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+$")


class CountError(Exception):
    pass


# Views

def read_lef(paths):
    """Pin directions by master and base pin name, and the area of each master."""
    directions = defaultdict(dict)
    areas = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CountError(f"cannot read LEF {path}: {error}")
        macro = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                pin = None
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                areas[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    if not directions:
        raise CountError("no macro with pins in the LEF files given")
    return directions, areas


# Netlist reading

def plain(name):
    return name[1:] if name.startswith("\\") else name


def statements(path):
    """Statements of a structural netlist as token lists, with the line each starts on."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CountError(f"cannot read netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    current = []
    start = None
    for number, line in enumerate(text.split("\n"), 1):
        for match in TOKEN.finditer(line):
            token = match.group(0)
            if start is None:
                start = number
            if token == ";":
                yield start, current
                current = []
                start = None
            elif token == "endmodule" and not current:
                yield number, [token]
                start = None
            else:
                current.append(token)
    if current:
        raise CountError(f"{path}:{start}: statement without an end")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.masters = {}
        self.read()

    def fail(self, line, text):
        raise CountError(f"{self.path}:{line}: {text}")

    def read(self):
        modules = 0
        for line, tokens in statements(self.path):
            head = tokens[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    self.fail(line, "a second module; the netlist must be flat")
                self.module = plain(tokens[1])
            elif head == "endmodule":
                continue
            elif head in DECLARATION:
                self.declare(line, tokens)
            elif head == "assign":
                self.fail(line, "assign statement, which this count does not follow")
            elif IDENTIFIER.match(head) and len(tokens) > 2 and IDENTIFIER.match(tokens[1]) and tokens[2] == "(":
                self.instance(line, tokens)
            else:
                self.fail(line, f"statement not understood: {' '.join(tokens[:8])}")
        if self.module is None:
            raise CountError(f"{self.path}: no module")
        if not self.instances:
            raise CountError(f"{self.path}: no instances")

    def declare(self, line, tokens):
        position = 1
        low = high = None
        if position < len(tokens) and tokens[position] == "[":
            try:
                close = tokens.index("]", position)
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
            except (ValueError, IndexError):
                self.fail(line, f"range not understood: {' '.join(tokens[:8])}")
            position = close + 1
        for token in tokens[position:]:
            if token == ",":
                continue
            if not IDENTIFIER.match(token):
                self.fail(line, f"declaration not understood: {' '.join(tokens[:8])}")
            name = plain(token)
            if tokens[0] in ("input", "output", "inout"):
                self.ports[name] = tokens[0]
            if high is not None:
                self.widths[name] = (high, low)

    def bits(self, line, tokens):
        """Net bits of one connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                self.fail(line, "concatenation without its closing brace")
            bits = []
            group = []
            for token in tokens[1:-1]:
                if token == ",":
                    bits += self.bits(line, group)
                    group = []
                else:
                    group.append(token)
            return bits + self.bits(line, group)
        if len(tokens) == 1 and CONSTANT.match(tokens[0]):
            return ["<constant>"]
        if not IDENTIFIER.match(tokens[0]):
            self.fail(line, f"connection not understood: {' '.join(tokens)}")
        name = plain(tokens[0])
        if len(tokens) == 1:
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.fail(line, f"connection not understood: {' '.join(tokens)}")

    def instance(self, line, tokens):
        master = tokens[0]
        name = plain(tokens[1])
        if name in self.instances:
            self.fail(line, f"instance {name} defined twice")
        if tokens[-1] != ")":
            self.fail(line, f"instance {name}: connections not closed")
        pins = {}
        body = tokens[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
                self.fail(line, f"instance {name}: pin connection not understood near {' '.join(body[position:position + 4])}")
            pin = plain(body[position + 1])
            depth = 0
            end = position + 2
            while end < len(body):
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end >= len(body):
                self.fail(line, f"instance {name}: pin {pin} not closed")
            pins[pin] = self.bits(line, body[position + 3:end])
            position = end + 1
        self.instances[name] = pins
        self.masters[name] = master


class Graph:
    """Drivers and loads of every net, with the pin directions of the views."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        missing = set()
        for name, pins in netlist.instances.items():
            master = netlist.masters[name]
            if master not in directions:
                missing.add(master)
                continue
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise CountError(f"{netlist.path}: {master} has no pin {pin} in the LEF files given")
                for bit in bits:
                    if bit == "<constant>":
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        if missing:
            raise CountError(f"{netlist.path}: no LEF view of {', '.join(sorted(missing))}")
        self.outputs = {bit for bit in self.bit_names() if netlist.ports.get(bit.split("[")[0]) == "output"}
        self.inputs = {bit for bit in self.bit_names() if netlist.ports.get(bit.split("[")[0]) == "input"}

    def bit_names(self):
        for port in self.netlist.ports:
            if port in self.netlist.widths:
                high, low = self.netlist.widths[port]
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    yield f"{port}[{index}]"
            else:
                yield port

    def output_nets(self, name, directions):
        master = self.netlist.masters[name]
        nets = []
        for pin, bits in self.netlist.instances[name].items():
            if directions[master].get(pin) == "output":
                nets += [bit for bit in bits if bit != "<constant>"]
        return nets

    def input_nets(self, name, directions):
        master = self.netlist.masters[name]
        nets = []
        for pin, bits in self.netlist.instances[name].items():
            if directions[master].get(pin) != "output":
                nets += [bit for bit in bits if bit != "<constant>"]
        return nets


# Synthesized cells by unit

def unit_of(name, level):
    """The RTL unit of a named cell: the first level of its hierarchical name."""
    if "." in name:
        return name.split(".")[0]
    return f"{level} (own)"


def is_logic(master, directions):
    return not SEQUENTIAL.match(master) and master in directions and not is_block(master)


def is_block(master):
    return not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM"))


def units_by_cone(netlist, graph, directions, level):
    """Unit of every synthesized cell.

    Registers, clock gates and macros keep their unit's prefix. A logic cell takes the unit of the
    registers, macros and output ports that its output reaches through logic; where that is more than
    one unit it takes the unit of the registers, macros and input ports that reach it, and where that
    too is more than one it is shared.
    """
    masters = netlist.masters
    named = {}
    for name, master in masters.items():
        if not is_logic(master, directions):
            named[name] = unit_of(name, level)

    def cone(start, forward):
        memo = {}
        for root in start:
            if root in memo:
                continue
            stack = [(root, False)]
            on_path = set()
            while stack:
                name, done = stack.pop()
                if done:
                    on_path.discard(name)
                    found = set()
                    for neighbour in neighbours(name, forward):
                        found |= sink_units(neighbour) if neighbour[0] == "sink" else memo[neighbour[1]]
                    memo[name] = frozenset(found)
                    continue
                if name in memo:
                    continue
                if name in on_path:
                    raise CountError(f"{netlist.path}: a loop of logic through {name}")
                on_path.add(name)
                stack.append((name, True))
                for neighbour in neighbours(name, forward):
                    if neighbour[0] == "cell" and neighbour[1] not in memo:
                        stack.append((neighbour[1], False))
        return memo

    def neighbours(name, forward):
        found = []
        nets = graph.output_nets(name, directions) if forward else graph.input_nets(name, directions)
        for net in nets:
            if forward:
                ends = graph.loads.get(net, [])
                if net in graph.outputs:
                    found.append(("sink", ("port", net)))
            else:
                ends = [graph.driver[net]] if net in graph.driver else []
                if net in graph.inputs:
                    found.append(("sink", ("port", net)))
            for other, _ in ends:
                if other in named:
                    found.append(("sink", ("cell", other)))
                else:
                    found.append(("cell", other))
        return found

    def sink_units(sink):
        kind, item = sink[1]
        if kind == "port":
            return {"(ports)"}
        return {named[item]}

    logic = [name for name in masters if name not in named]
    forward = cone(logic, True)
    backward = None
    units = dict(named)
    rule = Counter()
    for name in logic:
        reached = forward[name] - {"(ports)"}
        if len(reached) == 1:
            units[name] = next(iter(reached))
            rule["forward"] += 1
            continue
        if not reached:
            units[name] = "(ports)" if forward[name] else "(unloaded)"
            rule["ports"] += 1
            continue
        if backward is None:
            backward = cone([cell for cell in logic if len(forward[cell] - {"(ports)"}) > 1], False)
        sources = backward[name] - {"(ports)"}
        if len(sources) == 1:
            units[name] = next(iter(sources))
            rule["backward"] += 1
        else:
            units[name] = "(shared)"
            rule["shared"] += 1
    return units, rule


def synthesized_table(netlist, graph, directions, areas, level):
    units, rule = units_by_cone(netlist, graph, directions, level)
    rows = defaultdict(lambda: [0, 0, 0.0])
    blocks = Counter()
    for name, master in netlist.masters.items():
        if is_block(master):
            blocks[master] += 1
            continue
        row = rows[units[name]]
        if FLOP.match(master):
            row[0] += 1
        else:
            row[1] += 1
        row[2] += areas.get(master, 0.0)
    return rows, blocks, rule


# Spare cells and the cells that serve only them

def spare_part(name, master):
    """Tie, gate or flop for a cell whose name and master are those of a spare, otherwise None."""
    match = SPARE_CELL.match(name)
    if not match:
        return None
    if match.group(1) in ("tielo", "tiehi"):
        tie = TIE.match(master)
        return "tie" if tie and tie.group(1) == match.group(1)[3:].upper() else None
    if match.group(2) == "flop":
        return "flop" if SCAN_FLOP.match(master) else None
    if SEQUENTIAL.match(master) or TIE.match(master) or PHYSICAL.match(master) or is_block(master):
        return None
    return "gate"


def read_used_spares(path):
    """Names of the spares that a metal-only ECO lists as used (tab-separated, header instance, master,
    pins, use)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CountError(f"cannot read the list of used spares {path}: {error}")
    names = set()
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != ["instance", "master", "pins", "use"]:
                raise CountError(f"{path}:{number}: header is not instance, master, pins, use (tab-separated)")
            header = True
            continue
        if len(fields) != 4 or not SPARE_CELL.match(plain(fields[0].strip())):
            raise CountError(f"{path}:{number}: line not understood: {line}")
        names.add(plain(fields[0].strip()))
    if not names:
        raise CountError(f"{path}: no used spare listed")
    return names


def spares_in_use(final, graph, directions):
    """Spare gates whose output has a load, and spare flops whose D no tie cell drives."""
    found = set()
    for name, master in final.masters.items():
        part = spare_part(name, master)
        if part == "gate" and any(graph.loads.get(net) for net in graph.output_nets(name, directions)):
            found.add(name)
        elif part == "flop":
            data = final.instances[name].get("D", [])
            driver = graph.driver.get(data[0]) if data else None
            if driver is not None and not TIE.match(final.masters[driver[0]]):
                found.add(name)
    return found


def inserted_kind(name):
    for kind, pattern in INSERTED_KINDS:
        if pattern.match(name):
            return kind
    return None


def spare_servants(final, graph, directions, synthesized, used=frozenset()):
    """Cells that layout added for the spares alone: clock-tree cells whose every sink is a spare
    flop's clock pin, through buffers and inverters, and hold buffers whose every end is a spare
    flop's scan input, through buffers. A cell with no sink at all serves nothing and keeps its kind.
    A flop that an ECO uses is no spare here."""
    masters = final.masters

    def reach(passes, pin):
        """For each cell, whether it reaches any sink, and whether every sink it reaches is the pin
        of a spare flop, walking forward through the cells that passes accepts."""
        memo = {}

        def visit(root):
            stack = [(root, False)]
            on_path = set()
            while stack:
                name, done = stack.pop()
                if name in memo:
                    continue
                nets = graph.output_nets(name, directions)
                loads = [(load, load_pin) for net in nets for load, load_pin in graph.loads.get(net, [])]
                if not done:
                    if name in on_path:
                        raise CountError(f"{final.path}: a loop of buffers through {name}")
                    on_path.add(name)
                    stack.append((name, True))
                    stack += [(load, False) for load, _ in loads if passes(masters[load]) and load not in memo]
                    continue
                on_path.discard(name)
                reached = any(net in graph.outputs for net in nets)
                spare_only = not reached
                for load, load_pin in loads:
                    if passes(masters[load]):
                        load_reached, load_spare_only = memo[load]
                        reached |= load_reached
                        spare_only &= load_spare_only
                    else:
                        reached = True
                        spare_only &= load_pin == pin and spare_part(load, masters[load]) == "flop" and \
                            load not in used
                memo[name] = (reached, spare_only)
            return memo[root][0] and memo[root][1]
        return visit

    def clock_passes(master):
        return bool(BUFFER.match(master) or INVERTER.match(master)) and not is_block(master)

    def buffer_passes(master):
        return bool(BUFFER.match(master)) and not is_block(master)

    clock_only_spares = reach(clock_passes, "CLK")
    hold_only_spares = reach(buffer_passes, "SI")
    serving = {}
    for name, master in masters.items():
        if name in synthesized or PHYSICAL.match(master) or is_block(master) or name.startswith("spare_"):
            continue
        kind = inserted_kind(name)
        if kind == "clock tree" and clock_only_spares(name):
            serving[name] = "spare clock tree"
        elif kind == "hold repair" and hold_only_spares(name):
            serving[name] = "spare hold buffers"
    return serving


# Cells added after synthesis

def kind_of(name, master, synthesized, start=None, serving=None, used=frozenset()):
    """Kind of a final cell. With the netlist that an ECO started from, a cell of no other kind that
    the start lacks is the ECO's. A cell named like a spare whose name or master is not of a spare's
    form is of no known kind, and a spare that an ECO uses counts as logic. The cells that serve only
    spares, as spare_servants finds them, are counted with the spares."""
    if PHYSICAL.match(master):
        return "taps and fill"
    if name in synthesized:
        return "synthesized"
    if name.startswith("spare_"):
        if not spare_part(name, master):
            return "other"
        return "used spares" if name in used else "spare cells"
    if serving and name in serving:
        return serving[name]
    if TIE.match(master):
        return "tie"
    kind = inserted_kind(name)
    if kind:
        return kind
    if start is not None and name not in start:
        return "ECO cells"
    return "other"


def added_table(synth, final, areas, start=None, serving=None, used=frozenset()):
    synthesized = set(synth.masters)
    started = set(start.masters) if start is not None else None
    kinds = defaultdict(lambda: [0, 0.0])
    others = []
    scan_swapped = 0
    for name, master in final.masters.items():
        if is_block(master):
            continue
        kind = kind_of(name, master, synthesized, started, serving, used)
        kinds[kind][0] += 1
        kinds[kind][1] += areas.get(master, 0.0)
        if kind == "other":
            others.append(f"{name} ({master})")
        if kind == "synthesized" and SCAN_FLOP.match(master) and not SCAN_FLOP.match(synth.masters[name]):
            scan_swapped += 1
    removed = [name for name, master in synth.masters.items()
               if name not in final.masters and not is_block(master)]
    return kinds, others, scan_swapped, removed


# Hold buffers by the path they sit on

def hold_table(final, graph, directions):
    """Each hold buffer by the pins at the end of its chain of buffers, and the source at its start."""
    places = Counter()
    for name, master in final.masters.items():
        if not re.match(r"^hold\d+$", name):
            continue
        source = name
        for _ in range(256):
            net = graph.input_nets(source, directions)
            if not net or net[0] not in graph.driver:
                break
            driver, _ = graph.driver[net[0]]
            if not BUFFER.match(final.masters[driver]) or is_block(final.masters[driver]):
                break
            source = driver
        source_net = graph.input_nets(source, directions)
        from_port = bool(source_net) and source_net[0] in graph.inputs
        from_block = False
        from_scan = from_port and source_net[0].startswith("scan_in")
        if source_net and source_net[0] in graph.driver:
            source_cell, source_pin = graph.driver[source_net[0]]
            from_block = is_block(final.masters[source_cell])
            from_scan = from_block and source_pin.startswith("scan_out")

        ends = set()
        stack = [name]
        seen = set()
        while stack:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in graph.output_nets(cell, directions):
                if net in graph.outputs:
                    ends.add("scan" if net.startswith("scan_out") else "port")
                for load, pin in graph.loads.get(net, []):
                    load_master = final.masters[load]
                    if BUFFER.match(load_master) and not is_block(load_master):
                        stack.append(load)
                    elif SCAN_FLOP.match(load_master) and pin == "SI":
                        ends.add("scan")
                    elif is_block(load_master) and pin.startswith("scan_in"):
                        ends.add("scan")
                    elif is_block(load_master):
                        ends.add("block")
                    else:
                        ends.add("register")
        if (from_scan and ends <= {"scan"}) or ends == {"scan"}:
            place = "scan path"
        elif from_port or "port" in ends:
            place = "port path" if "scan" not in ends else "mixed"
        elif ends == {"block"} or (from_block and ends <= {"register", "block"}):
            place = "macro or slice path"
        elif ends and ends <= {"register"}:
            place = "register path"
        elif not ends:
            place = "no load"
        else:
            place = "mixed"
        places[place] += 1
    return places


# Inverters behind registers in the synthesized netlist

def inverter_table(synth, graph, directions):
    """Registers whose output drives an inverter, by what the inverter feeds."""
    reasons = Counter()
    for name, master in synth.masters.items():
        if not FLOP.match(master):
            continue
        output = graph.output_nets(name, directions)
        inverters = [load for net in output for load, _ in graph.loads.get(net, [])
                     if INVERTER.match(synth.masters[load])]
        if not inverters:
            continue
        data = graph.input_nets(name, directions)
        cone = set()
        frontier = [graph.driver[net][0] for net in data if net in graph.driver]
        for _ in range(3):
            following = []
            for cell in frontier:
                if cell in cone or not is_logic(synth.masters[cell], directions):
                    continue
                cone.add(cell)
                following += [graph.driver[net][0] for net in graph.input_nets(cell, directions) if net in graph.driver]
            frontier = following
        if any(inverter in cone for inverter in inverters):
            reasons["its own hold term (register with an enable)"] += 1
            continue
        targets = set()
        for inverter in inverters:
            for net in graph.output_nets(inverter, directions):
                if net in graph.outputs:
                    targets.add("output port")
                for load, _ in graph.loads.get(net, []):
                    load_master = synth.masters[load]
                    if is_block(load_master):
                        targets.add("macro or block")
                    elif FLOP.match(load_master):
                        targets.add("register")
                    else:
                        targets.add("logic")
        if "output port" in targets:
            reasons["an output port"] += 1
        elif targets == {"macro or block"}:
            reasons["a macro or block pin"] += 1
        elif targets == {"register"}:
            reasons["another register"] += 1
        else:
            reasons["other logic"] += 1
    return reasons


# Report

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report(level, synth, final, directions, areas, start=None, used=None):
    synth_graph = Graph(synth, directions)
    final_graph = Graph(final, directions)
    out = []

    rows, blocks, rule = synthesized_table(synth, synth_graph, directions, areas, level)
    order = sorted((unit for unit in rows if not unit.startswith("(")), key=lambda unit: -sum(rows[unit][:2]))
    order += [unit for unit in ("(shared)", "(ports)", "(unloaded)") if unit in rows]
    body = [[unit, rows[unit][0], rows[unit][1], rows[unit][0] + rows[unit][1], f"{rows[unit][2]:.1f}"]
            for unit in order]
    total = [sum(rows[unit][column] for unit in rows) for column in range(3)]
    body.append(["total", total[0], total[1], total[0] + total[1], f"{total[2]:.1f}"])
    out.append(f"{level}: synthesized standard cells by unit ({synth.path})")
    out.append(table(["unit", "flops", "other cells", "cells", "area um2"], body))
    out.append("logic by the unit it feeds: {}, by the unit that feeds it: {}, shared: {}, ports only: {}".format(
        rule["forward"], rule["backward"], rule["shared"], rule["ports"]))
    out.append("macros and blocks: " + (", ".join(f"{count} {master}" for master, count in sorted(blocks.items())) or "none"))
    out.append("")

    # Every spare in use must be on the ECO's list, and every listed one in the netlist.
    in_use = spares_in_use(final, final_graph, directions)
    unlisted = sorted(in_use - (used or set()))
    if unlisted:
        raise CountError(f"{final.path}: {len(unlisted)} spare cells in use but not listed as used, "
                         f"such as {', '.join(unlisted[:3])}")
    absent = sorted((used or set()) - {name for name, master in final.masters.items() if spare_part(name, master)})
    if absent:
        raise CountError(f"{len(absent)} listed used spares are no spare cell of {final.path}, such as {absent[0]}")
    serving = spare_servants(final, final_graph, directions, set(synth.masters), used or frozenset())
    kinds, others, scan_swapped, removed = added_table(synth, final, areas, start, serving, used or frozenset())
    body = [["synthesized cells kept", kinds["synthesized"][0], f"{kinds['synthesized'][1]:.1f}"]]
    added = 0
    added_area = 0.0
    for kind in KIND_ORDER:
        if kind == "scan":
            body.append(["scan (flops swapped in place, no cell added)", 0, "0.0"])
            continue
        if (kind == "ECO cells" and start is None) or (kind == "used spares" and used is None):
            continue
        count, area = kinds.get(kind, [0, 0.0])
        added += count
        added_area += area
        body.append([KIND_LABEL.get(kind, kind), count, f"{area:.1f}"])
    body.append(["added after synthesis", added, f"{added_area:.1f}"])
    final_cells = kinds["synthesized"][0] + added
    body.append(["final standard cells, without taps and fill", final_cells,
                 f"{kinds['synthesized'][1] + added_area:.1f}"])
    count, area = kinds.get("taps and fill", [0, 0.0])
    body.append(["taps, end caps and fill", count, f"{area:.1f}"])
    out.append(f"{level}: final netlist by kind ({final.path})" +
               (f", the ECO's cells told from {start.path}" if start is not None else ""))
    out.append(table(["kind", "cells", "area um2"], body))
    out.append(f"synthesized cells removed or rebuilt by layout: {len(removed)}; flops swapped to scan flops: {scan_swapped}")
    spares = [kinds.get(kind, [0, 0.0]) for kind in SPARE_KINDS]
    spare_cells = sum(count for count, _ in spares)
    parts = Counter(spare_part(name, master) for name, master in final.masters.items()
                    if name.startswith("spare_") and spare_part(name, master) and name not in (used or set()))
    out.append(f"spares with the cells that serve only them: {spare_cells} cells, "
               f"{sum(area for _, area in spares):.1f} um2 ({spares[0][0]} spare cells, {spares[1][0]} clock buffers, "
               f"{spares[2][0]} hold buffers); final standard cells without them: {final_cells - spare_cells}")
    out.append(f"spare cells by part: {parts['tie']} tie cells, {parts['gate']} gates, {parts['flop']} flops")
    if used is not None:
        used_parts = Counter(spare_part(name, final.masters[name]) for name in used)
        out.append(f"spares used by the ECO as logic: {len(used)} cells ({used_parts['tie']} tie cells, "
                   f"{used_parts['gate']} gates, {used_parts['flop']} flops), in the final standard cells without the "
                   "spares")
    if others:
        out.append(f"other: {len(others)} cells of no known kind, first {', '.join(others[:5])}")
    out.append("")

    places = hold_table(final, final_graph, directions)
    order = ("scan path", "port path", "register path", "macro or slice path", "mixed", "no load")
    body = [[place, places[place]] for place in order if place in places]
    body.append(["total", sum(places.values())])
    out.append(f"{level}: hold buffers by the path they sit on")
    out.append(table(["path", "hold buffers"], body))
    out.append("")

    reasons = inverter_table(synth, synth_graph, directions)
    flops = sum(1 for master in synth.masters.values() if FLOP.match(master))
    body = [[reason, count] for reason, count in reasons.most_common()]
    body.append(["registers with an inverter behind them", sum(reasons.values())])
    body.append(["registers", flops])
    out.append(f"{level}: synthesized registers whose output feeds an inverter, by what the inverter serves")
    out.append(table(["inverter serves", "registers"], body))
    return "\n".join(out) + "\n", others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name, such as ce_slice")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--start", help="netlist that an ECO changed into the final one, to tell the ECO's cells")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only ECO uses, which count as logic")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' pins (repeat)")
    parser.add_argument("--report", help="file for the tables, beside standard output")
    parser.add_argument("--allow-other", action="store_true", help="pass although some added cells are of no known kind")
    args = parser.parse_args()

    try:
        directions, areas = read_lef(args.lef)
        synth = Netlist(args.synth)
        final = Netlist(args.final)
        start = Netlist(args.start) if args.start else None
        used = read_used_spares(args.used_spares) if args.used_spares else None
        if synth.module != args.level or final.module != args.level:
            raise CountError(f"modules {synth.module} and {final.module}, not {args.level}")
        if start is not None and start.module != args.level:
            raise CountError(f"module {start.module} of the ECO's start, not {args.level}")
        text, others = report(args.level, synth, final, directions, areas, start, used)
    except CountError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if others and not args.allow_other:
        print(f"FAIL  {args.level}: {len(others)} added cells of no known kind", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
