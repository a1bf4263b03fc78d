#!/usr/bin/env python3
"""Hold the spare cells of a level's final layout and netlist to the level's spare-cell plan."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_lefs, read_settings, tcl_list  # noqa: E402
from scan_flush import Level, read_netlist  # noqa: E402

SPARE = re.compile(r"spare_g(\d+)_(tielo|tiehi|[a-z]+?)(\d*)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL")
# Non-inverting cells that may sit on a scan enable tree or a scan link
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
TIES = ("TIELO", "TIEHI")


def family(master):
    """Cell kind without flavour and drive strength (BUFx12f_ASAP7_75t_R is BUF)."""
    base = master.split("_ASAP7")[0]
    return re.sub(r"x[0-9p]+[A-Za-z]*$", "", base)


def unescape(name):
    return name.replace("\\", "")


# Final DEF

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
        if len(entries) != int(match.group(1)):
            raise CheckError(f"{path}: {name} holds {len(entries)} entries, its header says {match.group(1)}")
        return entries

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: component not understood: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2), "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None, "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None}

    pins = {}
    for entry in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: pin not understood: {entry[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(3))
        use = re.search(r"\+ USE (\w+)", match.group(3))
        pins[unescape(match.group(1))] = {"net": unescape(match.group(2)),
                                          "direction": direction.group(1) if direction else "",
                                          "use": use.group(1) if use else "SIGNAL"}

    nets = {}
    for entry in section("NETS"):
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"{path}: net not understood: {entry[:80]}")
        # The wires of a routed net follow its connections, and their points look like connections.
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        nets[unescape(match.group(1))] = [(unescape(inst), unescape(pin))
                                          for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return components, pins, nets


def core_origin(path):
    """Lower left corner of the rows, which the spares stage counts its squares from."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M)]
    if not rows:
        raise CheckError(f"{path}: no ROW")
    return min(x for x, _ in rows) / scale, min(y for _, y in rows) / scale


# Spares that a metal-only ECO uses

USED_HEADER = ["instance", "master", "pins", "use"]


def read_used(path):
    """Rows of the list of used spares: instance, master, pins as {pin: net} and use."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows = {}
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != USED_HEADER:
                raise CheckError(f"{path}:{number}: header is not {' '.join(USED_HEADER)} (tab-separated)")
            header = True
            continue
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise CheckError(f"{path}:{number}: line not understood: {line}")
        instance, master, pin_text, use = (field.strip() for field in fields)
        instance = unescape(instance)
        pins = {}
        for item in pin_text.split(","):
            # PIN= stands for a pin without a net.
            pin, equals, net = item.strip().partition("=")
            if not equals or not pin:
                raise CheckError(f"{path}:{number}: pin not understood: {item}")
            if pin in pins:
                raise CheckError(f"{path}:{number}: {instance} lists pin {pin} twice")
            pins[pin] = unescape(net) or None
        if instance in rows:
            raise CheckError(f"{path}:{number}: {instance} listed twice")
        rows[instance] = {"master": master, "pins": pins, "use": use, "line": number}
    if not header:
        raise CheckError(f"{path}: no header line")
    if not rows:
        raise CheckError(f"{path}: no used spare listed")
    return rows


class Layout:
    """Connections of the final DEF, with each pin's direction from the LEF views."""

    def __init__(self, components, pins, nets, masters, blocks):
        self.components = components
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_of = defaultdict(list)
        self.directions = {}
        for name, component in components.items():
            if component["master"] not in masters and component["master"] not in blocks:
                raise CheckError(f"no LEF view of {component['master']} ({name})")
        for net, connections in nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if pin not in pins:
                        raise CheckError(f"net {net} names port {pin}, which the PINS section lacks")
                    self.port_of[net].append(pin)
                    if pins[pin]["direction"] == "INPUT":
                        self.set_driver(net, ("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise CheckError(f"net {net} names {inst}, which the COMPONENTS section lacks")
                master = components[inst]["master"]
                # A hardened block's pins are taken as loads, since its view is not read. No net
                # that a spare's rules follow is driven by a block.
                if master in blocks:
                    self.loads[net].append((inst, pin))
                    continue
                view = masters[master]["pins"].get(pin)
                if view is None:
                    raise CheckError(f"{inst} ({master}) has no pin {pin} in its LEF view")
                if view["direction"] == "OUTPUT":
                    self.set_driver(net, (inst, pin))
                else:
                    self.loads[net].append((inst, pin))

    def set_driver(self, net, pin):
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers, {' '.join(self.driver[net])} and {' '.join(pin)}")
        self.driver[net] = pin

    def master(self, inst):
        return self.components[inst]["master"]

    def inputs(self, inst):
        return self.pins_of(self.master(inst))[0]

    def outputs(self, inst):
        return self.pins_of(self.master(inst))[1]

    def pins_of(self, master):
        if master not in self.directions:
            view = self.masters[master]["pins"]
            self.directions[master] = (
                sorted(pin for pin, data in view.items()
                       if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")),
                sorted(pin for pin, data in view.items() if data["direction"] == "OUTPUT"))
        return self.directions[master]

    def center(self, inst):
        component = self.components[inst]
        view = self.masters[component["master"]]
        width, height = view["width"], view["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2


# Tracing

class Tracer:
    def __init__(self, layout):
        self.layout = layout
        self.memo = {}

    def clock_path(self, net):
        """Port, and the cells from the port down to this net, of a clock net; or None and the reason."""
        layout = self.layout
        walk = []
        current = net
        end = None
        for _ in range(256):
            if current in self.memo:
                end = self.memo[current]
                break
            driver = layout.driver.get(current)
            if driver is None:
                end = (None, [], f"net {current} has no driver")
                break
            inst = driver[0]
            if inst == "PIN":
                end = (driver[1], [], "")
                break
            inputs = layout.inputs(inst)
            pin = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            if pin is None:
                end = (None, [], f"{inst} ({layout.master(inst)}) on the clock path has {len(inputs)} inputs")
                break
            walk.append((current, inst))
            current = layout.net_of.get((inst, pin))
            if current is None:
                end = (None, [], f"{inst} has no net on {pin}")
                break
        if end is None:
            end = (None, [], f"the clock path above {net} does not end")
        if current is not None:
            self.memo[current] = end

        # Each net on the way gets the cells from the port down to it.
        port, cells, reason = end
        for net_below, inst in reversed(walk):
            cells = cells + [inst] if port else []
            self.memo[net_below] = (port, cells, reason)
        return self.memo[net] if net is not None else end

    def back_through(self, net, kinds, limit=64):
        """Driver of a net back through cells of the given kinds: (pin, cells passed) or (None, reason)."""
        layout = self.layout
        cells = []
        for _ in range(limit):
            driver = layout.driver.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            inst, _ = driver
            if inst == "PIN" or not family(layout.master(inst)).startswith(kinds):
                return driver, cells
            cells.append(inst)
            net = layout.net_of.get((inst, layout.inputs(inst)[0]))
        return None, f"more than {limit} cells behind {net}"

    def forward_through(self, net, kinds):
        """Loads reached from a net through cells of the given kinds, and the cells passed."""
        layout = self.layout
        ends = []
        cells = []
        pending = [net]
        while pending:
            current = pending.pop()
            for inst, pin in layout.loads.get(current, []):
                if inst != "PIN" and family(layout.master(inst)).startswith(kinds):
                    cells.append(inst)
                    output = layout.net_of.get((inst, layout.outputs(inst)[0]))
                    if output is None:
                        ends.append((inst, "unconnected output"))
                    else:
                        pending.append(output)
                else:
                    ends.append((inst, pin))
        return ends, cells


# Plan

def read_plan(settings_path):
    settings = read_settings(settings_path)

    def need(name):
        if name not in settings:
            raise CheckError(f"{settings_path}: no value for {name}")
        return settings[name]

    words = tcl_list(need("spare_mix"))
    if not words or len(words) % 3:
        raise CheckError(f"{settings_path}: spare_mix is not a list of kind, cell and count")
    mix = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        mix[kind] = (master, int(count))
    return {
        "groups": int(need("spare_groups")),
        "reach": float(need("spare_reach")),
        "pitch": float(need("spare_pitch")),
        "mix": mix,
        "tie_low": need("spare_tie_low"),
        "tie_high": need("spare_tie_high"),
        "high_kinds": set(tcl_list(need("spare_high_kinds"))),
        "clocks": [clock for clock, _, _ in re.findall(r"\{(\S+) (\d+) (\d+)\}", need("scan_chains"))],
        "macros": set(tcl_list(need("macros"))),
        "blocks": set(tcl_list(need("blocks"))),
    }


def such_as(items, count=2):
    return "; ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


# Rules

def check(args, report):
    plan = read_plan(args.settings)
    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files += [os.path.join(args.lef_dir, f"{name}.lef") for name in sorted(plan["macros"])]
    if not lef_files:
        raise CheckError(f"no standard-cell LEF in {args.lef_dir}")
    masters = read_lefs(lef_files)
    components, pins, nets = read_def(args.def_file)
    layout = Layout(components, pins, nets, masters, plan["blocks"])
    tracer = Tracer(layout)
    report.say(f"{args.level}: {args.def_file} ({len(components):,} components, {len(nets):,} nets), "
               f"{args.netlist}, plan from {args.settings}" +
               (f", used spares from {args.used_spares}" if args.used_spares else ""))

    # Spare cells by group and kind
    groups = defaultdict(lambda: defaultdict(list))
    unknown = []
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        kind = match.group(2) if match else None
        if not match or (kind not in plan["mix"] and kind not in ("tielo", "tiehi")) or \
                (kind in ("tielo", "tiehi")) == bool(match.group(3)):
            unknown.append(name)
            continue
        groups[int(match.group(1))][kind].append(name)
    spares = [name for group in groups.values() for members in group.values() for name in members]

    # Planned number of groups
    numbers = sorted(groups)
    expected = list(range(plan["groups"]))
    missing = [f"spare_g{number:02d}" for number in expected if number not in groups]
    extra = [f"spare_g{number:02d}" for number in numbers if number not in expected]
    text = f"{len(numbers)} of {plan['groups']} planned"
    if numbers:
        text += f" (spare_g{numbers[0]:02d} to spare_g{numbers[-1]:02d})"
    if missing:
        text += f", missing {', '.join(missing[:4])}" + (f" and {len(missing) - 4} more" if len(missing) > 4 else "")
    if extra:
        text += f", beyond the plan {', '.join(extra[:4])}" + (f" and {len(extra) - 4} more" if len(extra) > 4 else "")
    report.rule(not missing and not extra and plan["groups"] > 0, "groups", text)

    # Planned mix in every group
    wrong = []
    ties = {"tielo": plan["tie_low"], "tiehi": plan["tie_high"]}
    for number in numbers:
        group = groups[number]
        for kind, (master, count) in list(plan["mix"].items()) + [(kind, (cell, 1)) for kind, cell in ties.items()]:
            members = group.get(kind, [])
            if len(members) != count:
                wrong.append(f"spare_g{number:02d} has {len(members)} {kind}, plan {count}")
            for name in members:
                if layout.master(name) != master:
                    wrong.append(f"{name} is {layout.master(name)}, plan {master}")
    wrong += [f"{name} is no planned kind" for name in unknown]
    unplaced = [name for name in spares if components[name]["status"] not in PLACED]
    wrong += [f"{name} is not placed" for name in unplaced]
    planned = ", ".join(f"{count} {kind}" for kind, (_, count) in plan["mix"].items())
    report.rule(not wrong, "mix", f"{len(spares)} spare cells placed in {len(numbers)} groups, each planned with "
                f"{planned} and both tie cells" + (f"; {len(wrong)} differ: {such_as(wrong)}" if wrong else ""))

    # The netlist against the DEF
    compare_netlist(args, layout, spares, report)

    def group_of(name):
        return SPARE.match(name).group(1)

    def tie_of(net):
        """The spare tie cell that drives a net, or None."""
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return None
        inst = driver[0]
        return inst if inst.startswith("spare_") and family(layout.master(inst)) in TIES else None

    # Spares used by an ECO, each connected as listed; the rules below hold the rest as the spares stage left them
    used = check_used(args.used_spares, layout, spares, tie_of, report) if args.used_spares else {}
    unused = [name for name in spares if name not in used]

    # Gate inputs on their own group's tie cells
    gates = [name for name in unused if SPARE.match(name).group(2) not in ("tielo", "tiehi", "flop")]
    inputs = 0
    wrong = []
    for name in gates:
        kind = SPARE.match(name).group(2)
        want = "tiehi" if kind in plan["high_kinds"] else "tielo"
        for pin in layout.inputs(name):
            inputs += 1
            net = layout.net_of.get((name, pin))
            tie = tie_of(net) if net else None
            if net is None:
                wrong.append(f"{name} {pin} is unconnected")
            elif tie is None:
                driver = layout.driver.get(net)
                wrong.append(f"{name} {pin} is on {net}, driven by {' '.join(driver) if driver else 'nothing'}")
            elif tie != f"spare_g{group_of(name)}_{want}":
                wrong.append(f"{name} {pin} is on {tie}, plan spare_g{group_of(name)}_{want}")
    high = " ".join(sorted(plan["high_kinds"])) or "none"
    report.rule(not wrong and gates, "gate inputs",
                f"{len(gates)} {'unused ' if used else ''}spare gates, {inputs} inputs, each on its own group's tie cell (high for {high}, "
                f"low for the rest)" + (f"; {len(wrong)} not: {such_as(wrong)}" if wrong else ""))

    # Gate outputs without a net
    wrong = []
    for name in gates:
        for pin in layout.outputs(name):
            net = layout.net_of.get((name, pin))
            if net is not None:
                wrong.append(f"{name} {pin} drives {net} ({plural(len(layout.loads.get(net, [])), 'load')})")
    which = "unused spare gates" if used else "spare gates"
    report.rule(not wrong and gates, "gate outputs", f"{len(gates)} {which}, no output on a net" if not wrong
                else f"{len(wrong)} of {len(gates)} {which} have an output net: {such_as(wrong)}")

    # Flops
    flops = [name for name in spares if SPARE.match(name).group(2) == "flop"]
    functional_flops = [name for name, component in components.items()
                        if component["master"].startswith(SEQUENTIAL) and not name.startswith("spare_")]

    # Data inputs on their own group's tie cells
    wrong = []
    idle_flops = [name for name in flops if name not in used]
    for name in idle_flops:
        net = layout.net_of.get((name, "D"))
        tie = tie_of(net) if net else None
        if tie is None or group_of(tie) != group_of(name):
            driver = layout.driver.get(net) if net else None
            wrong.append(f"{name} D on {net or 'no net'}, driven by {' '.join(driver) if driver else 'nothing'}")
    which = "unused spare flops" if used else "spare flops"
    report.rule(not wrong and idle_flops, "flop data", f"{len(idle_flops)} {which}, D on a tie cell of the flop's own "
                "group" if not wrong else f"{len(wrong)} of {len(idle_flops)} {which} have D off their group's tie "
                f"cells: {such_as(wrong)}")

    # Clocks: the kinds of cell on the ungated branches that reach the functional flops
    ungated = defaultdict(set)
    for name in functional_flops:
        net = layout.net_of.get((name, "CLK"))
        port, cells, _ = tracer.clock_path(net) if net else (None, [], "")
        kinds = {family(layout.master(cell)) for cell in cells}
        if port and not any(kind.startswith("ICG") for kind in kinds):
            ungated[port] |= kinds
    domains = Counter()
    depths = []
    wrong = []
    domain_of = {}
    for name in flops:
        net = layout.net_of.get((name, "CLK"))
        if net is None:
            wrong.append(f"{name} CLK is unconnected")
            continue
        port, cells, reason = tracer.clock_path(net)
        kinds = [family(layout.master(cell)) for cell in cells]
        inversions = sum(kind.startswith(INVERTERS) for kind in kinds)
        strange = sorted(set(kinds) - ungated.get(port, set()))
        if port is None:
            wrong.append(f"{name}: {reason}")
        elif port not in plan["clocks"]:
            wrong.append(f"{name} is clocked from {port}, which is no scan clock of the plan")
        elif strange:
            wrong.append(f"{name} passes {' '.join(strange)} from {port}, not on the ungated branches")
        elif inversions % 2:
            wrong.append(f"{name} is clocked through {inversions} inverters")
        else:
            domains[port] += 1
            domain_of[name] = port
            depths.append(len(cells))
    branches = "; ".join(f"{port} through {' '.join(sorted(kinds)) or 'no cell'}"
                         for port, kinds in sorted(ungated.items()))
    clocked = " ".join(f"{port} {count}" for port, count in sorted(domains.items()))
    text = f"{len(flops)} spare flops clocked from {clocked or 'no port'}"
    if depths:
        text += f", {min(depths)}" + (f" to {max(depths)}" if max(depths) > min(depths) else "") + " tree cells deep"
    text += f" (ungated branches of the functional flops: {branches or 'none found'})"
    if wrong:
        text += f"; {len(wrong)} not: {such_as(wrong)}"
    report.rule(not wrong and flops, "flop clocks", text)

    # Scan enable through buffers only
    wrong = []
    depths = []
    for name in flops:
        net = layout.net_of.get((name, "SE"))
        source, cells = tracer.back_through(net, BUFFERS) if net else (None, "SE is unconnected")
        if source != ("PIN", "scan_en"):
            wrong.append(f"{name} SE " + (f"comes from {' '.join(source)}" if source else cells))
        else:
            depths.append(len(cells))
    report.rule(not wrong and flops, "flop scan enable",
                f"{len(flops)} spare flops, SE from scan_en through " +
                (f"{min(depths)}" + (f" to {max(depths)}" if max(depths) > min(depths) else "") + " buffers"
                 if depths else "no buffers") +
                (f"; {len(wrong)} not: {such_as(wrong)}" if wrong else ""))

    # Scan input from the previous link
    wrong = []
    for name in flops:
        net = layout.net_of.get((name, "SI"))
        source, cells = tracer.back_through(net, BUFFERS + INVERTERS) if net else (None, "SI is unconnected")
        if source is None:
            wrong.append(f"{name} SI: {cells}")
        elif source[0] == "PIN":
            if not source[1].startswith("scan_in["):
                wrong.append(f"{name} SI comes from port {source[1]}")
        elif not layout.master(source[0]).startswith("SDF"):
            wrong.append(f"{name} SI comes from {source[0]} ({layout.master(source[0])})")
    report.rule(not wrong and flops, "flop scan inputs",
                f"{len(flops)} spare flops, SI from a scan flop or a scan_in port" +
                (f"; {len(wrong)} not: {such_as(wrong)}" if wrong else ""))

    # Output only to the next link, through scan-path hold buffers
    wrong = []
    ends = Counter()
    buffered = 0
    for name in flops:
        outputs = [pin for pin in layout.outputs(name) if (name, pin) in layout.net_of]
        if outputs != ["QN"]:
            wrong.append(f"{name} drives {' '.join(outputs) or 'nothing'}")
            continue
        loads, cells = tracer.forward_through(layout.net_of[(name, "QN")], BUFFERS)
        buffered += bool(cells)
        links = [load for load in loads if (load[0] == "PIN" and load[1].startswith("scan_out[")) or
                 (load[0] != "PIN" and load[1] == "SI" and layout.master(load[0]).startswith("SDF"))]
        # A used flop's output also feeds the logic that it now serves.
        others = [load for load in loads if load not in links and name not in used]
        if others or len(links) != 1:
            wrong.append(f"{name} QN reaches {' '.join(' '.join(load) for load in loads) or 'nothing'}")
            continue
        inst, pin = links[0]
        if inst == "PIN":
            ends["scan_out"] += 1
            continue
        next_clock = tracer.clock_path(layout.net_of.get((inst, "CLK")))[0] if (inst, "CLK") in layout.net_of else None
        if name in domain_of and next_clock != domain_of[name]:
            wrong.append(f"{name} on {domain_of[name]} feeds {inst} on {next_clock}")
            continue
        ends["spare flop" if inst.startswith("spare_") else "functional flop"] += 1
    used_flops = sum(name in used for name in flops)
    report.rule(not wrong and flops, "flop outputs",
                f"{len(flops)} spare flops, QN " + ("" if used_flops else "only ") + "to the next link of the same clock "
                f"({', '.join(f'{count} to a {end}' for end, count in sorted(ends.items())) or 'none'}), "
                f"{buffered} through hold buffers" +
                (f", and QN of {plural(used_flops, 'used flop')} to its logic too" if used_flops else "") +
                (f"; {len(wrong)} not: {such_as(wrong)}" if wrong else ""))

    # Tie cells drive only spare inputs
    tie_cells = [name for name in spares if SPARE.match(name).group(2) in ("tielo", "tiehi")]
    wrong = []
    loads = 0
    for name in tie_cells:
        for pin in layout.outputs(name):
            net = layout.net_of.get((name, pin))
            for inst, load_pin in layout.loads.get(net, []) if net else []:
                loads += 1
                if inst == "PIN" or not inst.startswith("spare_"):
                    wrong.append(f"{name} drives {inst} {load_pin}")
    report.rule(not wrong and tie_cells, "tie cells",
                f"{len(tie_cells)} spare tie cells drive {loads} inputs" +
                (f", {len(wrong)} of them not a spare's: {such_as(wrong)}" if wrong else ", all of them spare cells'"))

    # Reach of every functional cell
    check_reach(layout, plan, spares, used, report, args.def_file)


def compare_netlist(args, layout, spares, report):
    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise CheckError(f"{args.netlist} has no module {args.level}")
    level = Level(modules[args.level])
    module = level.module
    port_net = defaultdict(set)
    for port in module.ports:
        for bit in module.bits(port):
            port_net[level.net(bit)].add(("PIN", bit))
    masters = {name: master for master, name, _ in module.instances}

    def netlist_pins(net):
        found = set(port_net.get(net, set()))
        for _, name, pin, bit in level.loads.get(net, []):
            width = len(level.pins[name][pin])
            found.add((name, pin if width == 1 else f"{pin}[{bit}]"))
        return found

    layout_pins = defaultdict(set)
    for (inst, pin), net in layout.net_of.items():
        layout_pins[net].add((inst, pin))

    netlist_spares = sorted(name for name in masters if name.startswith("spare_"))
    wrong = []
    if netlist_spares != sorted(spares):
        only_def = sorted(set(spares) - set(netlist_spares))
        only_netlist = sorted(set(netlist_spares) - set(spares))
        wrong += [f"{name} only in the DEF" for name in only_def]
        wrong += [f"{name} only in the netlist" for name in only_netlist]
    connections = 0
    for name in sorted(set(spares) & set(netlist_spares)):
        if masters[name] != layout.master(name):
            wrong.append(f"{name} is {masters[name]} in the netlist and {layout.master(name)} in the DEF")
            continue
        view = layout.masters[layout.master(name)]["pins"]
        for pin, data in sorted(view.items()):
            if data["use"] in ("POWER", "GROUND"):
                continue
            bits = level.pins[name].get(pin, [])
            netlist_side = netlist_pins(level.net(bits[0])) if bits else set()
            net = layout.net_of.get((name, pin))
            layout_side = layout_pins[net] if net else set()
            if netlist_side != layout_side:
                wrong.append(f"{name} {pin} meets {len(netlist_side)} pins in the netlist and "
                             f"{len(layout_side)} in the DEF")
            connections += bool(layout_side)
    report.rule(not wrong, "netlist", f"{len(netlist_spares)} spare cells in the netlist and {connections} connected "
                "pins compared with the DEF, " + (f"{len(wrong)} differ: {such_as(wrong)}" if wrong else
                                                   "each pin meeting the same pins on its net"))


def check_used(path, layout, spares, tie_of, report):
    """The rule on the list of used spares; returns the list's rows by instance."""
    rows = read_used(path)
    wrong = []
    kinds = Counter()
    for name, row in sorted(rows.items()):
        if name not in spares:
            wrong.append(f"{name} is no spare cell of the DEF")
            continue
        master = layout.master(name)
        if row["master"] != master:
            wrong.append(f"{name} is listed as {row['master']}, the DEF has {master}")
            continue
        kind = SPARE.match(name).group(2)
        kinds[kind] += 1

        # Every signal pin as listed
        inputs, outputs = layout.inputs(name), layout.outputs(name)
        unlisted = sorted(set(inputs + outputs) - set(row["pins"]))
        unknown = sorted(set(row["pins"]) - set(inputs + outputs))
        if unlisted or unknown:
            wrong.append(f"{name} list " + ", ".join(
                ([f"lacks {' '.join(unlisted)}"] if unlisted else []) +
                ([f"names {' '.join(unknown)}, which {master} lacks"] if unknown else [])))
            continue
        for pin, net in sorted(row["pins"].items()):
            found = layout.net_of.get((name, pin))
            if found != net:
                wrong.append(f"{name} {pin} is on {found or 'no net'}, the list says {net or 'no net'}")
        if any(layout.net_of.get((name, pin)) != net for pin, net in row["pins"].items()):
            continue

        # Used, not left as the spares stage left it
        if kind in ("tielo", "tiehi"):
            loads = layout.loads.get(layout.net_of.get((name, outputs[0])), [])
            if not any(inst == "PIN" or not inst.startswith("spare_") or inst in rows for inst, _ in loads):
                wrong.append(f"{name} drives only unused spares, so it is not used")
            continue
        data = ["D"] if kind == "flop" else inputs
        tied = [pin for pin in data if layout.net_of.get((name, pin)) is None or tie_of(layout.net_of[(name, pin)])]
        if len(tied) == len(data):
            wrong.append(f"{name} is listed as used but its {' '.join(data)} still on tie cells or open")
        served = []
        for pin in outputs:
            for inst, load_pin in layout.loads.get(layout.net_of.get((name, pin)), []):
                chain = kind == "flop" and load_pin == "SI"
                if not chain:
                    served.append((inst, load_pin))
        if not served:
            wrong.append(f"{name} is listed as used but its {' '.join(outputs)} drives no load" +
                         (" beside its scan link" if kind == "flop" else ""))
    used = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    report.rule(not wrong, "used spares", f"{len(rows)} listed in {path} ({used or 'none known'}), each connected as "
                "listed and driven off its tie cells" + (f"; {len(wrong)} not: {such_as(wrong, 3)}" if wrong else ""))
    return rows


def check_reach(layout, plan, spares, used, report, def_file):
    places = defaultdict(list)
    for name in spares:
        kind = SPARE.match(name).group(2)
        if kind in plan["mix"] and layout.components[name]["status"] in PLACED and name not in used:
            places[kind].append((layout.center(name), name))

    # Used spares are functional cells from the ECO on.
    cells = []
    for name, component in layout.components.items():
        master = component["master"]
        if (name.startswith("spare_") and name not in used) or master in plan["macros"] or \
                master in plan["blocks"] or PHYSICAL.match(master) or component["status"] not in PLACED:
            continue
        if not layout.masters[master]["class"].startswith("CORE"):
            continue
        cells.append((layout.center(name), name))
    if not cells:
        raise CheckError("no placed functional cell found")
    reach = plan["reach"]
    after = " after the ECO" if used else ""
    which = "unused spare" if used else "spare"
    for kind in plan["mix"]:
        points = places.get(kind, [])
        if not points:
            report.rule(False, f"reach {kind}{after}", f"no placed {which} {kind}")
            continue
        farthest = (-1.0, None)
        beyond = 0
        for (x, y), name in cells:
            distance = min(abs(x - sx) + abs(y - sy) for (sx, sy), _ in points)
            if distance > reach:
                beyond += 1
            if distance > farthest[0]:
                farthest = (distance, (x, y), name)
        distance, (x, y), name = farthest
        spare = min(points, key=lambda point: abs(x - point[0][0]) + abs(y - point[0][1]))[1]
        report.rule(beyond == 0, f"reach {kind}{after}",
                    f"{beyond:,} of {len(cells):,} functional cells lie beyond {reach:.1f} um (Manhattan, between "
                    f"cell centres) of the {len(points)} {which} {kind} cells; farthest {name} at {distance:.2f} um "
                    f"from {spare}")
    if used:
        used_up(layout, plan, spares, used, report, def_file)


def used_up(layout, plan, spares, used, report, def_file):
    """Squares of the spares stage in which the ECO left no spare of a kind."""
    x0, y0 = core_origin(def_file)
    pitch = plan["pitch"]
    members = defaultdict(list)
    for name in spares:
        members[SPARE.match(name).group(1)].append(name)
    squares = defaultdict(list)
    for group, names in members.items():
        centers = [layout.center(name) for name in names]
        x = sum(point[0] for point in centers) / len(centers)
        y = sum(point[1] for point in centers) / len(centers)
        squares[(int((x - x0) // pitch), int((y - y0) // pitch))].append(group)
    lines = []
    for (column, row), groups in sorted(squares.items()):
        names = [name for group in groups for name in members[group]]
        gone = []
        for kind in plan["mix"]:
            of_kind = [name for name in names if SPARE.match(name).group(2) == kind]
            if of_kind and all(name in used for name in of_kind):
                gone.append(f"{kind} ({', '.join(of_kind)})")
        if gone:
            lines.append(f"square {column},{row} (x {x0 + column * pitch:.1f} to {x0 + (column + 1) * pitch:.1f} um, "
                         f"y {y0 + row * pitch:.1f} to {y0 + (row + 1) * pitch:.1f} um, groups "
                         f"{', '.join('spare_g' + group for group in sorted(groups))}): no unused {'; '.join(gone)}")
    report.say(f"INFO  used up: {len(lines)} of {len(squares)} squares with spares have no unused spare of some kind")
    for line in lines:
        report.say(f"INFO    {line}")


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text):
        print(text)
        self.lines.append(text)

    def rule(self, ok, name, text):
        self.say(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        self.failures += not ok

    def close(self):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level (ce_slice, ce_top)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--lef-dir", required=True, help="LEF folder of the platform")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only ECO uses (tab-separated: "
                        "instance, master, pins as PIN=NET, use)")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()

    report = Report(args.report)
    try:
        check(args, report)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        report.rule(False, "unreadable", f"{type(error).__name__}: {error}")
    report.say(f"SPARE CHECK {args.level} " + ("PASS" if not report.failures else f"FAIL ({report.failures} failed)"))
    report.close()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
