#!/usr/bin/env python3
"""Label a picture of the placed top, drawn over exactly its die, with its blocks, macros and pin sides."""

import argparse
import re
import subprocess

SIDES = {
    "north": "north: fetch_out",
    "south": "south: AXI4 at the column, fetch_in",
    "west": "west: micro-engine ports, APB",
    "east": "east: draw engine",
}


def placements(def_path):
    with open(def_path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not die:
        raise SystemExit(f"picture: no die area in {def_path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    pattern = r"^\s*- (\S+) (ce_slice|fakeram7_64x256) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)"
    for name, master, x, y in re.findall(pattern, text, flags=re.M):
        found[name] = (master, int(x) / units, int(y) / units)
    return int(die.group(1)) / units, int(die.group(2)) / units, found


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, flags=re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--comment", default="")
    args = parser.parse_args()

    width_um, height_um, found = placements(args.def_path)
    sizes = macro_sizes(args.lef)
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width_px, height_px = (int(word) for word in size.stdout.split())
    scale = width_px / width_um
    margin = 34

    # Block and macro labels at their origins' quadrant centres
    draw = []
    for name, (master, x, y) in sorted(found.items()):
        label = name if master == "ce_slice" else "dump buffer"
        centre_x = x + sizes[master][0] / 2
        centre_y = y + sizes[master][1] / 2
        points = 18 if master == "ce_slice" else 12
        left = margin + centre_x * scale - 0.28 * points * len(label)
        top = margin + (height_um - centre_y) * scale - 0.6 * points
        draw.append((points, f"text {left:.0f},{top:.0f} '{label}'"))
    column_left = margin + (width_um / 2) * scale - 45
    column_label = f"text {column_left:.0f},{margin + height_um * scale * 0.2:.0f} 'top logic'"

    # Rotated side labels last, since their rotation stays in force for later text
    command = ["convert", args.image, "-bordercolor", "white", "-border", str(margin),
               "-font", "DejaVu-Sans", "-fill", "black", "-gravity", "NorthWest"]
    for points, item in draw:
        command += ["-pointsize", str(points), "-draw", item]
    command += ["-pointsize", "16", "-fill", "white", "-draw", column_label, "-fill", "black", "-pointsize", "16"]
    command += ["-gravity", "North", "-annotate", "+0+8", SIDES["north"]]
    command += ["-gravity", "South", "-annotate", "+0+8", SIDES["south"]]
    command += ["-gravity", "West", "-annotate", "270x270+22+0", SIDES["west"]]
    command += ["-gravity", "East", "-annotate", "90x90+22+0", SIDES["east"]]
    command += ["-colors", "32", "-set", "comment", args.comment, args.out]
    subprocess.run(command, check=True)


if __name__ == "__main__":
    main()
