#!/usr/bin/env python3
"""Which windows sign-off's DRC read over several runs of one level, and every marker it judged."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
DIE_LAYER = "235/0"


class RecordError(Exception):
    pass


def window_place(path, columns, rows, pitch_x, pitch_y):
    # A window's GDS holds the die outline, the cells near the window whole and the wires clipped
    # near it. The extents of the layers no wider (or taller) than a window and its margin give
    # its place: the column and row that they overlap most. A window whose runner-up overlaps more
    # than half as much has no clear place and is returned as None.
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    across = db.DBox()
    upright = db.DBox()
    for layer in layout.layer_indexes():
        extent = top.dbbox_per_layer(layer)
        if extent.empty():
            continue
        if extent.width() <= 1.3 * pitch_x:
            across += extent
        if extent.height() <= 1.3 * pitch_y:
            upright += extent
    if across.empty() or upright.empty():
        raise RecordError(f"no shape of window size in {path}")
    column = clearest(across.left, across.right, pitch_x, columns)
    row = clearest(upright.bottom, upright.top, pitch_y, rows)
    if column is None or row is None:
        return None
    return column, row


def clearest(low, high, pitch, count):
    overlaps = sorted(((min(high, (index + 1) * pitch) - max(low, index * pitch), index) for index in range(count)),
                      reverse=True)
    if len(overlaps) > 1 and overlaps[1][0] > 0.5 * overlaps[0][0]:
        return None
    return overlaps[0][1]


def die_size(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in layout.layer_indexes():
        if layout.get_info(layer).to_s() == DIE_LAYER:
            box = top.dbbox_per_layer(layer)
            return box.width(), box.height()
    raise RecordError(f"no die outline ({DIE_LAYER}) in {path}")


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise RecordError(f"missing {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise RecordError(f"{report_path} has no drc check")
    read_note = [note for note in drc.get("notes", []) if "windows" in note]
    if len(read_note) != 1:
        raise RecordError(f"{report_path}: no single note on the windows read")
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", read_note[0])
    if not match:
        raise RecordError(f"{report_path}: unparsed note: {read_note[0]}")
    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                     key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(windows) != int(match.group(1)):
        raise RecordError(f"{folder}: {len(windows)} window files, the note says {match.group(1)}")
    figures = drc.get("figures", {})
    if "drc_violations" not in figures:
        raise RecordError(f"{report_path}: no drc_violations figure")
    judged = [item for item in drc.get("items", []) if item.get("status") != "pass"]
    return {
        "status": drc.get("status"),
        "total": int(match.group(2)),
        "windows": windows,
        "violations": figures["drc_violations"]["value"],
        "judged": judged,
    }


def macro_boxes(def_path, lef_paths):
    """Boxes in um of every instance whose master is one of the LEF files' macros."""
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE (\S+) BY (\S+) ;", text, flags=re.M | re.S):
            sizes[name] = (float(width), float(height))
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise RecordError(f"{def_path}: no distance units")
    scale = float(units.group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;",
                                          text, flags=re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        boxes.append((left, bottom, left + width, bottom + height))
    if not boxes:
        raise RecordError(f"{def_path}: no instance of the macros in {', '.join(lef_paths)}")
    return boxes


def covered(column, row, pitch_x, pitch_y, boxes):
    """Share of a window's area under the macros."""
    left, bottom = column * pitch_x, row * pitch_y
    area = 0.0
    for x1, y1, x2, y2 in boxes:
        area += max(0.0, min(x2, left + pitch_x) - max(x1, left)) * max(0.0, min(y2, bottom + pitch_y) - max(y1, bottom))
    return area / (pitch_x * pitch_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a sign-off out folder that holds drc/ and report.json")
    parser.add_argument("--def", dest="def_path", help="the level's final DEF, to mark windows over macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros and hardened blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        runs = []
        for entry in args.run:
            label, _, folder = entry.partition("=")
            if not folder:
                raise RecordError(f"--run wants LABEL=FOLDER, got {entry}")
            runs.append((label, read_run(folder)))

        width, height = die_size(runs[0][1]["windows"][0])
        columns = math.ceil(width / WINDOW_UM - 1e-6)
        rows = math.ceil(height / WINDOW_UM - 1e-6)
        for label, run in runs:
            if run["total"] != columns * rows:
                raise RecordError(f"{label}: {run['total']} windows in the note, {columns} x {rows} from the die")

        # Windows without a clear place, and any two of one run that land on one place, count as
        # read but unplaced, so the share of the die below is a lower bound.
        read = {}
        unplaced = 0
        lines = [f"die {width:.3f} x {height:.3f} um, {columns} x {rows} = {columns * rows} windows", ""]
        lines.append(f"{'run':<12} {'status':<7} {'windows':>7} {'placed':>6} {'new':>5} {'judged':>6}")
        for label, run in runs:
            places = [window_place(path, columns, rows, width / columns, height / rows) for path in run["windows"]]
            counts = {place: places.count(place) for place in places if place is not None}
            placed = [place for place in places if place is not None and counts[place] == 1]
            unplaced += len(places) - len(placed)
            new = [place for place in placed if place not in read]
            for place in placed:
                read.setdefault(place, label)
            lines.append(f"{label:<12} {run['status']:<7} {len(places):>7} {len(placed):>6} {len(new):>5} "
                         f"{run['violations']:>6}")
        share = 100.0 * len(read) / (columns * rows)
        lines += ["", f"read in all: {len(read)} of {columns * rows} windows ({share:.1f}%) placed, "
                  f"and {unplaced} window reads without a clear place", ""]

        # Windows that lie half or more under macros or hardened blocks
        over_macros = set()
        if args.def_path:
            boxes = macro_boxes(args.def_path, args.lef)
            over_macros = {(column, row) for column in range(columns) for row in range(rows)
                           if covered(column, row, width / columns, height / rows, boxes) >= 0.5}
            unread = columns * rows - len(read)
            unread_macros = len(over_macros - set(read))
            lines += [f"windows half or more under macros: {len(over_macros)}, of them read {len(over_macros & set(read))}",
                      f"unread windows: {unread}, of them {unread_macros} under macros and {unread - unread_macros} not",
                      ""]

        # Map of the die, north up: the run that first read each window, '.' where none did ('#' over macros)
        labels = {label: chr(ord("a") + index) for index, (label, _) in enumerate(runs)}
        lines.append("map (" + ", ".join(f"{mark} = {label}" for label, mark in labels.items()) + ")")
        for row in reversed(range(rows)):
            lines.append("".join(labels[read[(column, row)]] if (column, row) in read
                                 else "#" if (column, row) in over_macros else "."
                                 for column in range(columns)))
        lines.append("")
        for label, run in runs:
            for item in run["judged"]:
                lines.append(f"judged {label}: {item.get('name')}: {item.get('text')}")
        judged = sum(len(run["judged"]) for _, run in runs)
        lines.append(f"judged markers over all runs: {judged}")
    except RecordError as error:
        print(f"drc windows: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(runs) + 5]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
