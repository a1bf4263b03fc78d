#!/usr/bin/env python3
"""Hold buffers of the top's port paths by port, and the top's setup-repair cells by the path they serve."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import cell_counts as counts  # noqa: E402
import flat_timing as flat  # noqa: E402

SETUP_REPAIR = re.compile(r"^(rebuffer|split|remap|clone)\d+$")
HOLD_REPAIR = re.compile(r"^hold\d+$")
ELECTRICAL_REPAIR = re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)\d+$")
LAYOUT_NAME = re.compile(r"^(rebuffer|split|remap|clone|hold|load_slew|max_length|max_cap|fanout|wire|input|output)\d+$")
# Scan ports' hold buffers are counted with the scan paths, as the cell counts do.
SCAN_PORT = re.compile(r"^scan_(in|out)")
WEST_PORT = re.compile(r"^(upd_|cmd_|apb_)")
FETCH_FIRST = "u_fetch.fetch_stage1_q"
FETCH_SECOND = "u_fetch.fetch_stage2_q"
DUMP_PIN = "dmp_"

CLASSES = (
    "fetch bus repeaters between R1 and R2",
    "dump paths from the slices to the column",
    "micro-engine and APB ports across slices 0 and 2",
    "high-fanout nets",
    "the rest",
)


class ClassError(Exception):
    pass


def bus(bit):
    return bit.split("[")[0]


def unit(name):
    return name.split(".")[0] if "." in name else name.split("/")[0]


class Design:
    def __init__(self, netlist, directions, high_fanout):
        self.netlist = netlist
        self.masters = netlist.masters
        self.directions = directions
        self.graph = counts.Graph(netlist, directions)
        self.high_fanout = high_fanout
        self.starts = {}
        self.ends = {}
        self.sinks = {}
        self.west_registers = self.port_registers()

    def is_end(self, name):
        master = self.masters[name]
        return bool(counts.SEQUENTIAL.match(master)) or counts.is_block(master)

    def is_buffer(self, name):
        master = self.masters[name]
        return bool(counts.BUFFER.match(master) or counts.INVERTER.match(master)) and not counts.is_block(master)

    def data_inputs(self, name):
        master = self.masters[name]
        nets = []
        for pin, bits in self.netlist.instances[name].items():
            if self.directions[master].get(pin) != "output" and pin not in ("CLK", "clk"):
                nets += [bit for bit in bits if bit != "<constant>"]
        return nets

    def port_registers(self):
        """Registers joined to a micro-engine or APB port through buffers alone."""
        found = set()
        for bit in self.graph.inputs:
            if not WEST_PORT.match(bit):
                continue
            stack = [bit]
            while stack:
                net = stack.pop()
                for load, _ in self.graph.loads.get(net, []):
                    if self.is_buffer(load):
                        stack += self.graph.output_nets(load, self.directions)
                    elif counts.FLOP.match(self.masters[load]):
                        found.add(load)
        for bit in self.graph.outputs:
            if not WEST_PORT.match(bit):
                continue
            net = bit
            while net in self.graph.driver:
                driver, _ = self.graph.driver[net]
                if self.is_buffer(driver):
                    inputs = self.graph.input_nets(driver, self.directions)
                    if not inputs:
                        break
                    net = inputs[0]
                    continue
                if counts.FLOP.match(self.masters[driver]):
                    found.add(driver)
                break
        return found

    def start_tags(self, cell):
        """What the data paths into a cell start from, as a small set of tags."""
        if cell in self.starts:
            return self.starts[cell]
        stack = [(cell, False)]
        while stack:
            name, done = stack.pop()
            if name in self.starts:
                continue
            nets = self.data_inputs(name)
            if done:
                tags = set()
                for net in nets:
                    if net in self.graph.inputs:
                        tags.add("west port" if WEST_PORT.match(net) else "port")
                    if net not in self.graph.driver:
                        continue
                    driver, pin = self.graph.driver[net]
                    if counts.is_block(self.masters[driver]):
                        tags.add("slice dump" if pin.startswith(DUMP_PIN) else "block")
                    elif self.is_end(driver):
                        tags.add("fetch R1" if driver.startswith(FETCH_FIRST) else
                                 "west register" if driver in self.west_registers else "register")
                    else:
                        tags |= self.starts.get(driver, set())
                self.starts[name] = frozenset(tags)
                continue
            stack.append((name, True))
            for net in nets:
                if net in self.graph.driver:
                    driver, _ = self.graph.driver[net]
                    if not self.is_end(driver) and driver not in self.starts:
                        stack.append((driver, False))
        return self.starts[cell]

    def end_tags(self, cell):
        """What the data paths out of a cell end at."""
        if cell in self.ends:
            return self.ends[cell]
        stack = [(cell, False)]
        while stack:
            name, done = stack.pop()
            if name in self.ends:
                continue
            nets = self.graph.output_nets(name, self.directions)
            if done:
                tags = set()
                for net in nets:
                    if net in self.graph.outputs:
                        tags.add("west port" if WEST_PORT.match(net) else "port")
                    for load, _ in self.graph.loads.get(net, []):
                        if counts.is_block(self.masters[load]):
                            tags.add("block")
                        elif self.is_end(load):
                            tags.add("fetch R2" if load.startswith(FETCH_SECOND) else
                                     "west register" if load in self.west_registers else "register")
                        else:
                            tags |= self.ends.get(load, set())
                self.ends[name] = frozenset(tags)
                continue
            stack.append((name, True))
            for net in nets:
                for load, _ in self.graph.loads.get(net, []):
                    if not self.is_end(load) and load not in self.ends:
                        stack.append((load, False))
        return self.ends[cell]

    def sink_count(self, net):
        """Loads of a net, counted through the buffers that layout put on it."""
        if net in self.sinks:
            return self.sinks[net]
        total = 1 if net in self.graph.outputs else 0
        for load, _ in self.graph.loads.get(net, []):
            if self.is_buffer(load) and LAYOUT_NAME.match(load):
                total += sum(self.sink_count(out) for out in self.graph.output_nets(load, self.directions))
            else:
                total += 1
        self.sinks[net] = total
        return total

    def root_net(self, cell):
        """The net at the root of the tree of layout buffers that holds a cell."""
        name = cell
        while self.is_buffer(name) and LAYOUT_NAME.match(name):
            inputs = self.graph.input_nets(name, self.directions)
            if not inputs:
                return None, name
            net = inputs[0]
            if net not in self.graph.driver:
                return net, None
            name = self.graph.driver[net][0]
        outputs = self.graph.output_nets(name, self.directions)
        return (outputs[0] if outputs else None), name

    def classify(self, cell):
        starts = self.start_tags(cell)
        ends = self.end_tags(cell)
        if "fetch R1" in starts and "fetch R2" in ends:
            return CLASSES[0]
        if "slice dump" in starts:
            return CLASSES[1]
        if {"west port", "west register"} & (starts | ends):
            return CLASSES[2]
        net, _ = self.root_net(cell)
        if net is not None and self.sink_count(net) >= self.high_fanout:
            return CLASSES[3]
        return CLASSES[4]

    def output_pin(self, cell):
        master = self.masters[cell]
        for pin in self.netlist.instances[cell]:
            if self.directions[master].get(pin) == "output":
                return f"{cell}/{pin}"
        raise ClassError(f"{cell} ({master}) has no output pin")

    def input_pin(self, cell):
        master = self.masters[cell]
        for pin in self.netlist.instances[cell]:
            if self.directions[master].get(pin) != "output":
                return f"{cell}/{pin}"
        raise ClassError(f"{cell} ({master}) has no input pin")

    def register_holds(self):
        """Hold buffers of register paths, each with the data pins of the registers it serves."""
        found = []
        for name in self.masters:
            if not HOLD_REPAIR.match(name):
                continue
            source = name
            while self.is_buffer(source):
                inputs = self.graph.input_nets(source, self.directions)
                if not inputs or inputs[0] not in self.graph.driver or inputs[0] in self.graph.inputs:
                    source = None
                    break
                source = self.graph.driver[inputs[0]][0]
            if source is None or counts.is_block(self.masters[source]):
                continue
            ends = []
            stack = [name]
            seen = set()
            while stack:
                cell = stack.pop()
                if cell in seen:
                    continue
                seen.add(cell)
                for net in self.graph.output_nets(cell, self.directions):
                    if net in self.graph.outputs:
                        ends = None
                        break
                    for load, pin in self.graph.loads.get(net, []):
                        if self.is_buffer(load):
                            stack.append(load)
                        elif counts.FLOP.match(self.masters[load]) and pin != "SI":
                            ends.append(f"{load}/{pin}")
                        else:
                            ends = None
                            break
                    if ends is None:
                        break
                if ends is None:
                    break
            if ends:
                found.append((name, ends))
        return found

    def clock_pin(self, register):
        return f"{register}/CLK"

    def clock_net(self, register):
        bits = self.netlist.instances[register].get("CLK", [])
        return bits[0] if bits else "(none)"

    def hold_chains(self):
        """Each port bit's paths through hold buffers: (port bit, endpoint, hold buffers in order)."""
        chains = []
        for bit in sorted(self.graph.inputs):
            if SCAN_PORT.match(bit):
                continue
            stack = [(bit, ())]
            while stack:
                net, held = stack.pop()
                for load, pin in self.graph.loads.get(net, []):
                    if self.is_buffer(load):
                        step = held + ((load,) if HOLD_REPAIR.match(load) else ())
                        stack += [(out, step) for out in self.graph.output_nets(load, self.directions)]
                    elif held:
                        chains.append((bit, f"{load}/{pin}", held))
        for bit in sorted(self.graph.outputs):
            if SCAN_PORT.match(bit):
                continue
            net = bit
            held = ()
            while net in self.graph.driver:
                driver, _ = self.graph.driver[net]
                if not self.is_buffer(driver):
                    break
                if HOLD_REPAIR.match(driver):
                    held = (driver,) + held
                inputs = self.graph.input_nets(driver, self.directions)
                if not inputs:
                    break
                net = inputs[0]
            if held:
                # Ports have no arrival in the timer, so the output port's hold is read at its driver.
                driver, pin = self.graph.driver[bit]
                chains.append((bit, f"{driver}/{pin}", held))
        return chains


# Timing session

def run_timing(args, design, pins, endpoints, work):
    flavours = set()
    for master in design.masters.values():
        found = flat.CELL_FLAVOUR.search(master)
        if found and not counts.PHYSICAL.match(master):
            flavours.add(flat.FLAVOURS[found.group(1)])
    macros = sorted({master for master in design.masters.values() if master.startswith("fakeram")})
    environment = dict(os.environ)
    for corner in ("SS", "FF"):
        files = flat.liberty_files(args.platform, corner, flavours, macros, work)
        for block in args.block_liberty:
            path = block.replace("{corner}", corner)
            if not os.path.isfile(path):
                raise ClassError(f"missing file: {path}")
            files.append(path)
        environment[f"CLASSES_LIBERTY_{corner}"] = " ".join(files)
        spef = args.spef.replace("{corner}", corner)
        if not os.path.isfile(spef):
            raise ClassError(f"missing file: {spef}")
        environment[f"CLASSES_SPEF_{corner}"] = os.path.abspath(spef)
    pin_file = os.path.join(work, "pins.txt")
    with open(pin_file, "w") as handle:
        handle.write("\n".join(sorted(pins)) + "\n")
    endpoint_file = os.path.join(work, "endpoints.txt")
    with open(endpoint_file, "w") as handle:
        handle.write("\n".join(sorted(endpoints)) + "\n")
    environment.update({
        "CLASSES_ENDPOINTS": endpoint_file,
        "CLASSES_NETLIST": os.path.abspath(args.final),
        "CLASSES_TOP": args.level,
        "CLASSES_SDC": os.path.abspath(args.sdc),
        "CLASSES_PINS": pin_file,
    })
    log = os.path.join(work, "timing.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.call(args.sta.split() + ["-no_splash", "-exit", os.path.join(HERE, "repair_classes.tcl")],
                                   stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise ClassError(f"timing session ran past {args.timeout} s, see {log}")
    values = {}
    paths = {}
    ended = False
    with open(log) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "CLASSES":
                continue
            if fields[1] == "error":
                raise ClassError(f"timing session: {fields[2]}")
            if fields[1] == "missing":
                raise ClassError(f"timing session has no pin {fields[2]}")
            if fields[1] == "done":
                ended = True
            if fields[1] in ("nopath", "noclock"):
                paths[fields[2]] = None
            if fields[1] == "path":
                if len(fields) != 6:
                    raise ClassError(f"line not understood in {log}: {line.strip()}")
                paths[fields[2]] = (fields[3], number(fields[4]), number(fields[5]))
            if fields[1] == "pin":
                if len(fields) != 7:
                    raise ClassError(f"line not understood in {log}: {line.strip()}")
                values[fields[2]] = [number(field) for field in fields[3:]]
    if code != 0 or not ended:
        raise ClassError(f"timing session ended with {code} before its last line, see {log}")
    absent = [pin for pin in pins if pin not in values] + [pin for pin in endpoints if pin not in paths]
    if absent:
        raise ClassError(f"no timing for {len(absent)} pins, such as {absent[0]}")
    values["paths"] = paths
    return values


def number(text):
    try:
        value = float(text)
    except ValueError:
        raise ClassError(f"not a number: {text}")
    return None if abs(value) > 1e6 else value


def delay(values, cell_in, cell_out):
    rise = values[cell_out][2] - values[cell_in][2]
    fall = values[cell_out][3] - values[cell_in][3]
    return (rise + fall) / 2


def worst(items):
    found = [item for item in items if item is not None]
    return min(found) if found else None


def slack_text(value):
    return "no path" if value is None else f"{value:.1f}"


# Report

def report(args, design, values):
    out = []
    repair = sorted(name for name in design.masters if SETUP_REPAIR.match(name))
    classes = defaultdict(list)
    rest_units = Counter()
    for cell in repair:
        kind = design.classify(cell)
        classes[kind].append(cell)
        if kind == CLASSES[4]:
            _, root = design.root_net(cell)
            rest_units[unit(root) if root else "(port)"] += 1
    electrical = Counter(design.classify(name) for name in design.masters if ELECTRICAL_REPAIR.match(name))
    body = []
    for kind in CLASSES:
        cells = classes.get(kind, [])
        slack = worst(values[design.output_pin(cell)][0] for cell in cells) if values else None
        body.append([kind, len(cells), slack_text(slack) if values else "not timed", electrical[kind]])
    body.append(["all classes", len(repair), "", sum(electrical.values())])
    out.append(f"{args.level}: setup-repair cells by the path they serve ({args.final})")
    out.append(counts.table(["class", "setup repair", "worst setup slack ps", "electrical repair"], body))
    out.append(f"high fanout: {args.high_fanout} loads or more at the root of the cell's buffer tree")
    out.append("worst setup slack: the worst path through a setup-repair cell of the class, over SS and FF")
    out.append("the rest by the unit of the cell that drives its tree: " +
               ", ".join(f"{name} {count}" for name, count in rest_units.most_common(8)))
    out.append("")

    chains = design.hold_chains()
    rows = defaultdict(lambda: {"buffers": set(), "bits": set(), "supplied": [], "slack": [], "without": []})
    for bit, end, held in chains:
        row = rows[bus(bit)]
        row["buffers"].update(held)
        row["bits"].add(bit)
        if values:
            supplied = sum(delay(values, design.input_pin(cell), design.output_pin(cell)) for cell in held)
            slack = values[end][1]
            row["supplied"].append(supplied)
            row["slack"].append(slack)
            if slack is not None:
                row["without"].append(slack - supplied)
    body = []
    for name in sorted(rows, key=lambda key: -len(rows[key]["buffers"])):
        row = rows[name]
        if values:
            supplied = row["supplied"]
            slacks = [slack for slack in row["slack"] if slack is not None]
            mean = f"{sum(slacks) / len(slacks):.1f}" if slacks else "no path"
            body.append([name, len(row["bits"]), len(row["buffers"]), f"{sum(supplied) / len(supplied):.1f}",
                         f"{max(supplied):.1f}", slack_text(worst(row["slack"])), mean, slack_text(worst(row["without"]))])
        else:
            body.append([name, len(row["bits"]), len(row["buffers"]), "", "", "", "", ""])
    total = set().union(*(row["buffers"] for row in rows.values())) if rows else set()
    body.append(["port paths", sum(len(row["bits"]) for row in rows.values()), len(total), "", "", "", "", ""])
    out.append(f"{args.level}: hold buffers on port paths by port")
    out.append(counts.table(["port", "bits", "hold buffers", "chain mean ps", "chain most ps", "hold slack ps",
                             "mean slack ps", "without chain ps"], body))
    out.append("chain: the hold buffers' own delay at FF between the port and one register; hold slack: the worst "
               "of the port's registers over SS and FF, and its mean over the chains; without chain: that slack less the chain's delay, worst of the port")
    out.append("")

    holds = design.register_holds()
    paths = values.get("paths", {}) if values else {}
    leads = {}
    for buffer, ends in holds:
        found = [paths.get(end) for end in ends]
        found = [item for item in found if item and item[1] is not None and item[2] is not None]
        leads[buffer] = max((capture - start for _, start, capture in found), default=None)
    bins = ((None, 0), (0, 10), (10, 20), (20, 30), (30, None))
    body = []
    for low, high in bins:
        label = f"under {high}" if low is None else f"{low} and up" if high is None else f"{low} to {high}"
        count = sum(1 for lead in leads.values() if lead is not None
                    and (low is None or lead >= low) and (high is None or lead < high))
        body.append([label, count if values else "not timed"])
    if values:
        body.append(["a port or slice pin at the start", sum(1 for lead in leads.values() if lead is None)])
    body.append(["register paths", len(holds)])
    out.append(f"{args.level}: hold buffers between registers by the capturing clock's lead over the launching one")
    out.append(counts.table(["capture less launch ps", "hold buffers"], body))
    out.append("lead: clock arrival at the capturing register less that at the start of its earliest path, "
               "earliest over SS and FF; a buffer that serves several registers counts at the largest lead")
    return "\n".join(out) + "\n"


def without_scan_assigns(path, work):
    """The netlist itself, or a copy without the assigns that a placed netlist puts on the scan outputs."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ClassError(f"cannot read netlist {path}: {error}")
    assigns = re.findall(r"^\s*assign\s+([^=;]+?)\s*=", text, flags=re.M)
    if not assigns:
        return path
    others = [name for name in assigns if not SCAN_PORT.match(name)]
    if others:
        raise ClassError(f"{path}: assign to {others[0]}, which only scan outputs may have")
    folder = work or tempfile.mkdtemp(prefix="repair_classes_")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(re.sub(r"^\s*assign\s+scan_out[^;]*;\n", "", text, flags=re.M))
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="ce_top")
    parser.add_argument("--final", required=True, help="netlist to classify")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' pins (repeat)")
    parser.add_argument("--spef", help="parasitics of the netlist, {corner} for one a corner; no timing without it")
    parser.add_argument("--sdc", default=os.path.join(os.path.dirname(HERE), "constraints", "ce_top_func.sdc"))
    parser.add_argument("--platform", help="platform folder with lib/NLDM")
    parser.add_argument("--block-liberty", action="append", default=[], help="block view, {corner} in its name (repeat)")
    parser.add_argument("--sta", default="sta", help="static timing analyser command")
    parser.add_argument("--high-fanout", type=int, default=32)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", help="folder for the timing session's files")
    parser.add_argument("--report", help="file for the tables, beside standard output")
    args = parser.parse_args()

    try:
        directions, _ = counts.read_lef(args.lef)
        netlist = counts.Netlist(without_scan_assigns(args.final, args.work))
        if netlist.module != args.level:
            raise ClassError(f"module {netlist.module}, not {args.level}")
        design = Design(netlist, directions, args.high_fanout)
        values = {}
        if args.spef:
            if not args.platform:
                raise ClassError("--spef needs --platform")
            pins = set()
            for name in design.masters:
                if SETUP_REPAIR.match(name):
                    pins.add(design.output_pin(name))
                elif HOLD_REPAIR.match(name):
                    pins.add(design.input_pin(name))
                    pins.add(design.output_pin(name))
            for _, end, _ in design.hold_chains():
                pins.add(end)
            endpoints = {end for _, ends in design.register_holds() for end in ends}
            work = args.work or tempfile.mkdtemp(prefix="repair_classes_")
            os.makedirs(work, exist_ok=True)
            values = run_timing(args, design, pins, endpoints, work)
        text = report(args, design, values)
    except (ClassError, counts.CountError, flat.CheckError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
