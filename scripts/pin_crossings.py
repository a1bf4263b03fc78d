#!/usr/bin/env python3
"""List the nets of a routed DEF whose M1 wire crosses an M1 bar of one of their own cell pins."""

import argparse
import glob
import os
import re
import sys

HALF_WIDTH = 0.009
EPSILON = 1e-6


def read_pins(lef_files):
    sizes = {}
    bars = {}
    for path in lef_files:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                layer = None
                rects = []
                for line in pin.group(2).split("\n"):
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if found and layer == "M1":
                        rects.append(tuple(float(value) for value in found.groups()))
                if rects:
                    bars[(name, pin.group(1))] = rects
    return sizes, bars


def placed(rect, origin, orient, size):
    x, y = origin
    width, height = size
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    raise ValueError(f"orientation {orient}")


def crosses(wire, bar):
    """The wire overlaps the bar, runs across it and leaves it on a long side."""
    if not (wire[0] < bar[2] - EPSILON and wire[2] > bar[0] + EPSILON
            and wire[1] < bar[3] - EPSILON and wire[3] > bar[1] + EPSILON):
        return False
    bar_across = (bar[2] - bar[0]) > (bar[3] - bar[1])
    wire_upright = (wire[3] - wire[1]) > (wire[2] - wire[0])
    if bar_across and wire_upright:
        inside = wire[0] > bar[0] - EPSILON and wire[2] < bar[2] + EPSILON
        return inside and (wire[1] < bar[1] - EPSILON or wire[3] > bar[3] + EPSILON)
    if not bar_across and not wire_upright:
        inside = wire[1] > bar[1] - EPSILON and wire[3] < bar[3] + EPSILON
        return inside and (wire[0] < bar[0] - EPSILON or wire[2] > bar[2] + EPSILON)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True, help="the platform's LEF folder, with the cells' LEF")
    parser.add_argument("--check", action="store_true", help="exit 1 when a net crosses a pin bar")
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_*.lef")))
    if not lef_files:
        print(f"FAIL  no cell LEF in {args.lef_dir}")
        return 1
    sizes, bars = read_pins(lef_files)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = found.groups()
        places[name] = (master, (int(x) / units, int(y) / units), orient)

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    crossing = []
    wires = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        segments = []
        for found in re.finditer(r"(?:ROUTED|NEW) M1 \( (\d+) (\d+) \) \( ([\d*]+) ([\d*]+) \)", block):
            x0 = int(found.group(1)) / units
            y0 = int(found.group(2)) / units
            x1 = x0 if found.group(3) == "*" else int(found.group(3)) / units
            y1 = y0 if found.group(4) == "*" else int(found.group(4)) / units
            segments.append((min(x0, x1) - HALF_WIDTH, min(y0, y1) - HALF_WIDTH,
                             max(x0, x1) + HALF_WIDTH, max(y0, y1) + HALF_WIDTH))
        if not segments:
            continue
        wires += len(segments)
        connections = re.findall(r"\( (\S+) (\S+) \)", block.split(" + ")[0].split(";")[0])
        pin_bars = []
        for instance, pin in connections:
            if instance not in places:
                continue
            master, origin, orient = places[instance]
            for rect in bars.get((master, pin), []):
                pin_bars.append(placed(rect, origin, orient, sizes[master]))
        hits = [wire for wire in segments if any(crosses(wire, bar) for bar in pin_bars)]
        if hits:
            crossing.append(name)
            wire = hits[0]
            print(f"net {name} {wire[0]:.3f} {wire[1]:.3f} {wire[2]:.3f} {wire[3]:.3f}")

    print(f"pin_crossings: {len(crossing)} nets with an M1 wire across a pin bar, of {wires} M1 wires")
    if args.check and crossing:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
