#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

# Limits from the specification, section "Floorplan"
CHANNEL_LIMIT = 12.0
SIGNAL_TOP = {"ce_slice": "M5", "ce_top": "M7"}
TOP_POWER = ("M8", "M9")
PIN_SPACE = 6.0
ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


class CheckError(Exception):
    pass


def read_settings(path):
    script = ("source [lindex $argv 0]\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argv argv0 argc tcl_interactive auto_path env"
              " tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version errorInfo errorCode}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n")
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=script, text=True, capture_output=True)
    if result.returncode:
        raise CheckError(f"settings {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    return text.replace("{", " ").replace("}", " ").split()


def need(settings, name):
    if name not in settings:
        raise CheckError(f"settings: no value for {name}")
    return settings[name]


def read_lefs(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "",
                                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
            if not size or not kind:
                raise CheckError(f"LEF {path}: macro {name} has no SIZE or CLASS")
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1), "pins": pins}
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"DEF {path}: no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {}, "nets": {},
              "rows": [], "special_layers": set()}

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + count_y * max(step_y, 1)) / scale))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"DEF {path}: no {name} section")
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip()]

    for entry in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"DEF {path}: unreadable component: {entry[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][unescape(match.group(1))] = {
            "master": match.group(2), "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None, "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None}

    for entry in section("PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"DEF {path}: unreadable pin: {entry[:80]}")
        body = match.group(3)
        use = re.search(r"\+ USE (\w+)", body)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        places = re.findall(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", body)
        shapes = []
        for (layer, x0, y0, x1, y1), (px, py, _) in zip(layers, places):
            shapes.append((layer, (int(px) + int(x0)) / scale, (int(py) + int(y0)) / scale,
                           (int(px) + int(x1)) / scale, (int(py) + int(y1)) / scale))
        design["pins"][unescape(match.group(1))] = {"net": unescape(match.group(2)),
                                                    "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    for entry in section("NETS"):
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            raise CheckError(f"DEF {path}: unreadable net: {entry[:80]}")
        # A routed DEF follows the connections with wires, whose points look like connections.
        pins = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\( (\S+) (\S+) \)", pins)]
        design["nets"][unescape(match.group(1))] = connections

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", special.group(1)))
    return design


def box_of(component, master):
    x, y = component["x"], component["y"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return (x, y, x + master["height"], y + master["width"])
    return (x, y, x + master["width"], y + master["height"])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(master):
    """Edge (west, east, south, north) of the macro that holds its signal pins, in R0."""
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            gaps = {"west": x0, "east": master["width"] - x1, "south": y0, "north": master["height"] - y1}
            counts[min(gaps, key=gaps.get)] += 1
    if not any(counts.values()):
        raise CheckError("a macro's LEF shows no signal pin shapes")
    return max(counts, key=counts.get)


def turned(side, orient):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orient in ("FN", "S"):
        side = flip_x.get(side, side)
    if orient in ("FS", "S"):
        side = flip_y.get(side, side)
    if orient not in ("N", "FN", "FS", "S"):
        raise CheckError(f"orientation {orient} is not handled")
    return side


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, ok, name, text):
        print(f"{'ok  ' if ok else 'MISS'} {name}: {text}")
        if not ok:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SIGNAL_TOP))
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pin-reference", help="die and pins that the placed level must keep, from scripts/pin_reference.py")
    args = parser.parse_args()

    report = Report()
    try:
        run(args, report)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"MISS unreadable: {error}")
        report.misses += 1
    print(f"{args.level}: {'floorplan check passed' if not report.misses else f'{report.misses} misses'}")
    sys.exit(1 if report.misses else 0)


def run(args, report):
    settings = read_settings(args.settings)
    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    macro_names = tcl_list(need(settings, "macros"))
    block_names = tcl_list(need(settings, "blocks"))
    lef_files += [os.path.join(args.lef_dir, f"{name}.lef") for name in macro_names] + args.lef
    masters = read_lefs(lef_files)
    for name in macro_names + block_names:
        if name not in masters:
            raise CheckError(f"no LEF for {name}")
    start = read_def(args.start)
    placed = read_def(args.placed)
    die = placed["die"]

    # Utilization at the start of placement: own cells and macros over the core less the slices
    if not start["rows"]:
        raise CheckError("start DEF has no rows")
    core = (min(r[0] for r in start["rows"]), min(r[1] for r in start["rows"]),
            max(r[2] for r in start["rows"]), max(r[3] for r in start["rows"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = slices = 0.0
    for component in start["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        area = master["width"] * master["height"]
        if component["master"] in block_names:
            slices += area
        elif master["class"].startswith("BLOCK"):
            macros += area
        elif not re.match(r"(TAPCELL|FILLER|DECAP)", component["master"]):
            cells += area
    utilization = (cells + macros) / (core_area - slices)
    target = float(need(settings, "target_utilization"))
    tolerance = float(need(settings, "utilization_tolerance"))
    report.item(abs(utilization - target) <= tolerance, "utilization",
                f"{100 * utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2, "
                f"slices {slices:.0f} um2), target {100 * target:.0f}% within {100 * tolerance:.0f} points")

    # Macros and blocks
    hard = {}
    for name, component in placed["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']}")
        if master["class"].startswith("BLOCK"):
            if component["status"] not in ("FIXED", "FIRM", "COVER"):
                report.item(False, "macro status", f"{name} is {component['status']}")
            hard[name] = (component, master, box_of(component, master))

    # Channels between the slices and the column
    if block_names:
        slices_placed = [(name, box) for name, (component, master, box) in hard.items()
                         if component["master"] in block_names]
        if len(slices_placed) != 4:
            raise CheckError(f"expected 4 slices, found {len(slices_placed)}")
        middle_x = (die[0] + die[2]) / 2
        middle_y = (die[1] + die[3]) / 2
        for side, keep in (("west", lambda b: b[2] <= middle_x), ("east", lambda b: b[0] >= middle_x)):
            column = [box for _, box in slices_placed if keep(box)]
            south = [b for b in column if b[3] <= middle_y]
            north = [b for b in column if b[1] >= middle_y]
            if len(south) != 1 or len(north) != 1:
                raise CheckError(f"{side} slices are not one above the other")
            gap = north[0][1] - south[0][3]
            report.item(0 < gap <= CHANNEL_LIMIT, f"channel {side}", f"{gap:.2f} um between the slice rows, limit {CHANNEL_LIMIT}")
        west_edge = max(box[2] for _, box in slices_placed if box[2] <= middle_x)
        east_edge = min(box[0] for _, box in slices_placed if box[0] >= middle_x)
        report.item(east_edge > west_edge, "column", f"{east_edge - west_edge:.2f} um wide, {west_edge:.2f} to {east_edge:.2f} um")
    else:
        west_edge, east_edge = die[0], die[2]

    # Keep-outs: no standard cell within the halo of a macro or block
    halo_of = {name: float(need(settings, "macro_halo")) for name in macro_names}
    for name in block_names:
        halo_of[name] = float(need(settings, "slice_halo"))
    intruders = {}
    cells_boxes = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and component["x"] is not None and \
                not component["master"].startswith("TAPCELL"):
            cells_boxes.append((name, box_of(component, master)))
    for name, (component, master, box) in hard.items():
        halo = halo_of.get(component["master"], 0.0)
        grown = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        inside = [cell for cell, cell_box in cells_boxes if overlap(cell_box, grown)]
        intruders[name] = inside
        report.item(not inside, f"keep-out {name}",
                    f"{halo} um halo clear" if not inside else f"{len(inside)} cells inside, such as {inside[0]}")

    # Macro orientation and pin faces
    obstacles = [box for _, _, box in hard.values()]
    for name, (component, master, box) in hard.items():
        side = turned(pin_side(master), component["orient"])
        if component["master"] in block_names:
            places = tcl_list(need(settings, "slice_places"))
            expected = dict(zip(places[0::4], places[1::4]))
            want = ORIENT.get(expected.get(name, ""), "?")
            faces_column = side == ("east" if box[2] <= (die[0] + die[2]) / 2 else "west")
            report.item(component["orient"] == want and faces_column, f"orientation {name}",
                        f"{component['orient']} (settings {expected.get(name)}), port edge faces {side}")
            continue
        # Space in front of the pin edge up to the next macro or the core edge
        if side == "west":
            limit = max([b[2] for b in obstacles if b[2] <= box[0] and b[1] < box[3] and box[1] < b[3]] + [core[0]])
            space = box[0] - limit
        elif side == "east":
            limit = min([b[0] for b in obstacles if b[0] >= box[2] and b[1] < box[3] and box[1] < b[3]] + [core[2]])
            space = limit - box[2]
        elif side == "south":
            limit = max([b[3] for b in obstacles if b[3] <= box[1] and b[0] < box[2] and box[0] < b[2]] + [core[1]])
            space = box[1] - limit
        else:
            limit = min([b[1] for b in obstacles if b[1] >= box[3] and b[0] < box[2] and box[0] < b[2]] + [core[3]])
            space = limit - box[3]
        report.item(space >= PIN_SPACE, f"orientation {name}",
                    f"{component['orient']}, pins face {side} onto {space:.1f} um of rows (at least {PIN_SPACE})")

    # Pin sides and layers by interface
    rules = pin_rules(args.level, settings, west_edge, east_edge)
    unmatched = []
    wrong = []
    for port, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            wrong.append(f"{port} unplaced")
            continue
        rule = next((r for r in rules if any(fnmatch.fnmatchcase(port, p) for p in r["ports"])), None)
        if rule is None:
            unmatched.append(port)
            continue
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edge = ("west" if x0 <= die[0] + 0.01 else "east" if x1 >= die[2] - 0.01 else
                "south" if y0 <= die[1] + 0.01 else "north" if y1 >= die[3] - 0.01 else "inside")
        x = (x0 + x1) / 2
        ok = edge == rule["edge"] and layer in rule["layers"] and rule["span"][0] <= x <= rule["span"][1]
        if not ok:
            wrong.append(f"{port} on {edge} {layer} at x {x:.2f}, wants {rule['edge']} {'/'.join(rule['layers'])}")
        rule["count"] += 1
        rule["placed"] += ok
    for rule in rules:
        report.item(rule["count"] > 0 and rule["placed"] == rule["count"], f"pins {rule['name']}",
                    f"{rule['placed']} of {rule['count']} on {rule['edge']} {'/'.join(rule['layers'])}")
    report.item(not unmatched, "pins assigned", "every port has an interface" if not unmatched else
                f"{len(unmatched)} without one, such as {unmatched[0]}")
    report.item(not wrong, "pin sides", "every pin on its edge and layer" if not wrong else
                f"{len(wrong)} misplaced, such as {wrong[0]}")

    if args.pin_reference:
        check_pin_reference(args.pin_reference, placed, report)

    # Scan chains
    check_chains(settings, placed, masters, block_names, report)

    # Routing layers
    signal = need(settings, "signal_layers")
    top_layer = signal.split("-")[-1]
    report.item(top_layer == SIGNAL_TOP[args.level] and signal.startswith("M1-"), "signal layers",
                f"{signal}, specification M1-{SIGNAL_TOP[args.level]}")
    power = tcl_list(need(settings, "power_layers"))
    level_top = int(SIGNAL_TOP[args.level][1:])
    if args.level == "ce_top":
        ok = all(layer in power for layer in TOP_POWER) and all(layer in placed["special_layers"] for layer in TOP_POWER)
        report.item(ok, "power layers", f"settings {' '.join(power)}, grid uses {' '.join(sorted(placed['special_layers']))}")
    else:
        too_high = [layer for layer in power + sorted(placed["special_layers"]) if int(layer[1:]) > level_top]
        report.item(not too_high and "M5" in placed["special_layers"], "power layers",
                    f"settings {' '.join(power)}, grid uses {' '.join(sorted(placed['special_layers']))}")
    high_pins = [port for port, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and any(int(shape[0][1:]) > level_top for shape in pin["shapes"])]
    report.item(not high_pins, "pin layers", f"no signal pin above {SIGNAL_TOP[args.level]}" if not high_pins else
                f"{len(high_pins)} above, such as {high_pins[0]}")


def check_pin_reference(path, placed, report):
    """Die and every signal pin's layer and shapes against a released hand-off LEF."""
    reference_die = None
    reference = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "die" and len(fields) == 3:
                reference_die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin" and len(fields) == 7:
                reference.setdefault(fields[1], []).append((fields[2], *(round(float(v), 3) for v in fields[3:])))
            else:
                raise CheckError(f"{path}:{number}: unreadable line: {line.strip()}")
    if reference_die is None or not reference:
        raise CheckError(f"{path}: no die or no pins")
    die = placed["die"]
    size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    report.item(size == reference_die, "die as released", f"{size[0]:.3f} x {size[1]:.3f} um, "
                f"reference {reference_die[0]:.3f} x {reference_die[1]:.3f} um")
    placed_pins = {port: sorted((shape[0], *(round(v, 3) for v in shape[1:])) for shape in pin["shapes"])
                   for port, pin in placed["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    moved = [port for port in sorted(reference) if port in placed_pins and placed_pins[port] != sorted(reference[port])]
    missing = sorted(set(reference) - set(placed_pins))
    extra = sorted(set(placed_pins) - set(reference))
    problems = [f"{port} at {placed_pins[port][0]}, reference {sorted(reference[port])[0]}" for port in moved[:1]]
    problems += [f"{port} missing" for port in missing[:1]] + [f"{port} not in the reference" for port in extra[:1]]
    report.item(not (moved or missing or extra), "pins as released",
                f"{len(reference)} pins on their released layer and place" if not problems else
                f"{len(moved)} moved, {len(missing)} missing, {len(extra)} new, such as {problems[0]}")


def pin_rules(level, settings, west_edge, east_edge):
    wide = (-1e9, 1e9)
    column = (west_edge, east_edge)

    def rule(name, ports, edge, layers, span=wide):
        return {"name": name, "ports": ports, "edge": edge, "layers": layers, "span": span, "count": 0, "placed": 0}

    horizontal = tcl_list(need(settings, "pin_layers_horizontal"))
    if level == "ce_slice":
        edge = {"right": "east", "left": "west", "top": "north", "bottom": "south"}[need(settings, "port_edge")]
        return [rule("port edge", ["*"], edge, horizontal)]
    vertical = tcl_list(need(settings, "pin_layers_vertical"))
    fetch = need(settings, "fetch_pin_layer")
    north = need(settings, "north_pin_layer")
    axi = tcl_list(need(settings, "axi_control")) + tcl_list(need(settings, "axi_write_data")) + \
        tcl_list(need(settings, "axi_read_data"))
    return [
        rule("micro-engine and APB", tcl_list(need(settings, "west_ports")), "west", horizontal),
        rule("draw engine", tcl_list(need(settings, "east_ports")), "east", horizontal),
        rule("clock, reset and scan", tcl_list(need(settings, "north_ports")), "north", [north], column),
        rule("AXI4", axi, "south", vertical, column),
        rule("fetch_in", ["fetch_in*"], "south", [fetch]),
        rule("fetch_out", ["fetch_out*"], "north", [fetch]),
    ]


def check_chains(settings, design, masters, block_names, report):
    components = design["components"]
    driver_of = {}
    loads_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = masters[components[inst]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    port_net = {port: pin["net"] for port, pin in design["pins"].items()}
    passing = re.compile(r"(BUF|INV|HB|CKINV)")

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [p for p, n in port_net.items() if n == net]
            if ports and net not in driver_of:
                return ports[0]
            if net not in driver_of:
                return None
            cell, _ = driver_of[net]
            master = components[cell]["master"]
            if master.startswith("ICG"):
                net = net_of.get((cell, "CLK"))
            elif passing.match(master):
                net = net_of.get((cell, "A"))
            else:
                return None
        return None

    def next_loads(net):
        """Scan inputs, block pins and ports reached from a net through buffers and inverters."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            found += [("PORT", p) for p, n in port_net.items() if n == current and p.startswith("scan_out")]
            for inst, pin in loads_of.get(current, []):
                master = components[inst]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append((inst, pin))
                elif master in block_names and pin.startswith("scan_in"):
                    found.append((inst, pin))
                elif passing.match(master) and not master.startswith("SDF"):
                    output = [p for p, d in masters[master]["pins"].items() if d["direction"] == "OUTPUT"]
                    if output and (inst, output[0]) in net_of:
                        pending.append(net_of[(inst, output[0])])
        return found

    expected = []
    for spec in re.findall(r"\{(\S+) (\d+) (\d+)\}", need(settings, "scan_chains")):
        clock, count, first = spec[0], int(spec[1]), int(spec[2])
        expected += [(first + index, clock) for index in range(count)]
    blocks = tcl_list(need(settings, "block_chains"))
    block_count = int(need(settings, "block_chain_count"))
    for inst, first in zip(blocks[0::2], blocks[1::2]):
        expected += [(int(first) + index, f"block {inst}") for index in range(block_count)]
    first_stage_patterns = tcl_list(need(settings, "sync_first_stages"))

    stitched = set()
    for port_index, clock in sorted(expected):
        start = f"scan_in[{port_index}]"
        if start not in port_net:
            report.item(False, f"chain {port_index}", f"no port {start}")
            continue
        net = port_net[start]
        flops = []
        clocks = set()
        end = None
        for _ in range(200000):
            loads = [load for load in next_loads(net) if load != ("PORT", start)]
            if len(loads) != 1:
                end = f"{len(loads)} scan loads after {flops[-1] if flops else start}"
                break
            inst, pin = loads[0]
            if inst == "PORT":
                end = pin
                break
            if components[inst]["master"] in block_names:
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                flops.append(inst)
                clocks.add(f"block {inst}")
                net = net_of.get((inst, f"scan_out[{chain}]"))
                continue
            flops.append(inst)
            clocks.add(clock_port(inst) or "none")
            net = net_of.get((inst, "QN"))
            if net is None:
                end = f"{inst} has no QN net"
                break
        stitched.update(flops)
        last = flops[-1] if flops else None
        on_first_stage = last is not None and any(fnmatch.fnmatchcase(last, p) for p in first_stage_patterns)
        ok = (end == f"scan_out[{port_index}]" and clocks == {clock} and flops and not on_first_stage)
        report.item(ok, f"chain {port_index}",
                    f"{len(flops)} elements on {' '.join(sorted(clocks)) or 'nothing'} to {end}" +
                    (", ends on a synchronizer first stage" if on_first_stage else ""))
    scan_flops = [name for name, c in components.items() if c["master"].startswith("SDF")]
    loose = [name for name in scan_flops if name not in stitched]
    report.item(not loose, "scan flops", f"{len(scan_flops)} in {len(expected)} chains" if not loose else
                f"{len(loose)} of {len(scan_flops)} on no chain, such as {loose[0]}")


if __name__ == "__main__":
    main()
