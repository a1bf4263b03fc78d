#!/usr/bin/env python3
"""Compare the static drop and the current around a point in two sign-off runs of the top."""

import argparse
import collections
import csv
import re
import sys


def supply_pins(run, net, volts):
    pins = []
    with open(f"{run}/ir/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = voltage if net == "VSS" else volts - voltage
            pins.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                         drop * 1000.0))
    if not pins:
        sys.exit(f"{run}: no pins in {net}.voltage.csv")
    return pins


def instance_power(run):
    power = {}
    with open(f"{run}/power/instances.tsv") as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], float(fields[5]) * 1000.0)
    if not power:
        sys.exit(f"{run}: no instances in power/instances.tsv")
    return power


def output_drivers(run, pattern):
    text = open(f"{run}/layout/final.v").read()
    drivers = set()
    for match in re.finditer(r"\n\s*\S+\s+(\S+)\s*\(([^;]*)\);", text):
        if re.search(r"\.(Y|Q|QN)\(\s*" + pattern, match.group(2)):
            drivers.add(match.group(1).replace("\\", ""))
    if not drivers:
        sys.exit(f"{run}: no cell drives {pattern}")
    return drivers


def kind(name, cell, drivers):
    if name in drivers:
        return "fetch_out drivers"
    if name.startswith("spare_"):
        return "spare cells"
    if "fetch_stage2" in name:
        return "fetch R2 flops"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("clk") or "_clk" in name:
        return "clock tree"
    if cell.startswith(("TAP", "FILLER", "DECAP")):
        return "taps and fill"
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("LABEL", "FOLDER"), required=True,
                        help="a sign-off run folder that holds ir/ and power/")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "X1", "Y0", "Y1"), required=True)
    parser.add_argument("--map", nargs=4, type=float, metavar=("X0", "X1", "Y0", "Y1"), required=True)
    parser.add_argument("--tile", nargs=2, type=float, default=[4.0, 2.0], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--drivers", default=r"fetch_out\[")
    args = parser.parse_args()

    for label, run in args.run:
        print(f"== {label}: {run}")
        power = instance_power(run)
        drivers = output_drivers(run, args.drivers)

        # Worst pin of each net, and the drop along its row
        for net in ("VDD", "VSS"):
            pins = supply_pins(run, net, args.volts)
            worst = max(pins, key=lambda pin: pin[3])
            print(f"worst {net}: {worst[3]:.2f} mV ({100 * worst[3] / 1000 / args.volts:.3f}%) at {worst[0]} "
                  f"({worst[1]:.3f}, {worst[2]:.3f})")
            row = sorted((pin for pin in pins if abs(pin[2] - worst[2]) < 0.01
                          and args.map[0] <= pin[1] <= args.map[1]), key=lambda pin: pin[1])
            steps = collections.OrderedDict()
            for name, x, y, drop in row:
                steps[int(x // 1.0)] = max(steps.get(int(x // 1.0), 0.0), drop)
            print(f"  {net} along y {worst[2]:.3f}, worst mV per um of x: "
                  + " ".join(f"{x}:{drop:.2f}" for x, drop in steps.items()))

        # Drop map of VSS, worst pin per tile
        pins = supply_pins(run, "VSS", args.volts)
        width, height = args.tile
        columns = int((args.map[1] - args.map[0]) // width)
        rows = int((args.map[3] - args.map[2]) // height)
        tiles = [[0.0] * columns for _ in range(rows)]
        for name, x, y, drop in pins:
            column = int((x - args.map[0]) // width)
            row = int((y - args.map[2]) // height)
            if 0 <= column < columns and 0 <= row < rows:
                tiles[row][column] = max(tiles[row][column], drop)
        print(f"VSS drop map, worst mV per {width:g} x {height:g} um tile, north row first")
        print("   y \\ x " + "".join(f"{args.map[0] + column * width:6.0f}" for column in range(columns)))
        for row in reversed(range(rows)):
            print(f"{args.map[2] + row * height:8.1f} " + "".join(f"{value:6.2f}" for value in tiles[row]))

        # Power in the window by kind of cell, and the output drivers' share of the whole top
        x0, x1, y0, y1 = args.window
        groups = collections.defaultdict(lambda: [0, 0.0])
        for name, x, y, drop in pins:
            if x0 <= x <= x1 and y0 <= y <= y1 and name in power:
                cell, milliwatts = power[name]
                group = groups[kind(name, cell, drivers)]
                group[0] += 1
                group[1] += milliwatts
        print(f"power in x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um")
        for name, (count, milliwatts) in sorted(groups.items(), key=lambda item: -item[1][1]):
            print(f"  {name:20s} {count:5d} cells {milliwatts:7.3f} mW")
        print(f"  {'all':20s} {sum(g[0] for g in groups.values()):5d} cells "
              f"{sum(g[1] for g in groups.values()):7.3f} mW")
        total = sum(power[name][1] for name in drivers if name in power)
        print(f"all {len(drivers)} drivers of {args.drivers}: {total:.3f} mW")
        spares = [value[1] for name, value in power.items() if name.startswith("spare_")]
        print(f"all {len(spares)} spare cells: {sum(spares):.3f} mW")


if __name__ == "__main__":
    main()
