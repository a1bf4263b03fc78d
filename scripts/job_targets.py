#!/usr/bin/env python3
"""Hold release 1.1's own targets on cells, scan-path hold buffers and power to their bounds."""

import argparse
import csv
import re
import sys
from pathlib import Path

LEVELS = ("ce_slice", "ce_top")
SLICE_BLOCK = "ce_slice"

# Release 1.1 bounds
MAX_ENGINE_CELLS = 140_000
MAX_SCAN_HOLD = {"ce_slice": 737, "ce_top": 258}
MAX_ENGINE_POWER_MW = 157.61

# Sign-off's figures as the record names them: the main figure power_mw, and the goals that copy
# the others under names of their own
FIGURES = {"placed_cells": "record_placed_cells", "power_mw": "power_mw", "macro_power_mw": "record_macro_power_mw",
           "clock_power_mw": "record_clock_power_mw", "sequential_power_mw": "record_sequential_power_mw",
           "combinational_power_mw": "record_combinational_power_mw"}
HOLD_PLACES = ("scan path", "port path", "register path", "macro or slice path", "mixed", "no load")
FINAL_CELLS_ROW = "final standard cells, without taps and fill"


class TargetError(Exception):
    pass


# Recorded figures

def read_figures(path, names):
    """Figures under each of the names from the sign-off record, with every line parsed."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise TargetError(f"cannot read the record {path}: {error}")
    figures = {name: {} for name in names}
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise TargetError(f"{path}:1: header is not name,figure,value")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3:
            raise TargetError(f"{path}:{number}: line not understood: {','.join(row)}")
        name, figure, value = row
        try:
            number_value = float(value)
        except ValueError:
            raise TargetError(f"{path}:{number}: value not understood: {','.join(row)}")
        if name not in figures:
            continue
        if figure in figures[name] and figures[name][figure] != number_value:
            raise TargetError(f"{path}:{number}: {name} {figure} recorded twice with different values")
        figures[name][figure] = number_value
    return figures


def figure(figures, record, name):
    if name not in figures[record]:
        raise TargetError(f"{record}: no figure {name} in the record")
    return figures[record][name]


# Cell-count reports

def read_counts(path, level):
    """Final standard cells, hold buffers by path and hardened blocks from one level's cell-count report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TargetError(f"cannot read the cell counts {path}: {error}")

    final_cells = None
    blocks = None
    for number, line in enumerate(lines, 1):
        if line.startswith(FINAL_CELLS_ROW):
            match = re.fullmatch(re.escape(FINAL_CELLS_ROW) + r"\s+(\d+)\s+[\d.]+", line)
            if not match:
                raise TargetError(f"{path}:{number}: line not understood: {line}")
            final_cells = int(match.group(1))
        elif line.startswith("macros and blocks:"):
            blocks = {}
            listed = line.split(":", 1)[1].strip()
            if listed != "none":
                for item in listed.split(","):
                    match = re.fullmatch(r"\s*(\d+) (\S+)\s*", item)
                    if not match:
                        raise TargetError(f"{path}:{number}: line not understood: {line}")
                    blocks[match.group(2)] = int(match.group(1))
    if final_cells is None:
        raise TargetError(f"{path}: no row \"{FINAL_CELLS_ROW}\"")
    if blocks is None:
        raise TargetError(f"{path}: no line of macros and blocks")

    title = f"{level}: hold buffers by the path they sit on"
    try:
        start = lines.index(title)
    except ValueError:
        raise TargetError(f"{path}: no table \"{title}\"")
    rule = re.compile(r"^=+\s+=+$")
    if start + 3 >= len(lines) or not rule.match(lines[start + 1]) or not rule.match(lines[start + 3]):
        raise TargetError(f"{path}:{start + 2}: hold table not understood")
    places = {}
    total = None
    for number in range(start + 5, len(lines) + 1):
        line = lines[number - 1]
        if rule.match(line):
            break
        match = re.fullmatch(r"(\S.*?)\s+(\d+)", line)
        if not match:
            raise TargetError(f"{path}:{number}: line not understood: {line}")
        name, count = match.group(1), int(match.group(2))
        if name == "total":
            total = count
        elif name in HOLD_PLACES and name not in places:
            places[name] = count
        else:
            raise TargetError(f"{path}:{number}: line not understood: {line}")
    else:
        raise TargetError(f"{path}: hold table not closed")
    if total is None:
        raise TargetError(f"{path}: hold table without its total")
    if total != sum(places.values()):
        raise TargetError(f"{path}: hold table rows add up to {sum(places.values())}, not its total {total}")
    # The count lists only the paths that have a hold buffer, so a missing row is none.
    return final_cells, places.get("scan path", 0), blocks


# Report

def check(figures_path, counts_dir, records):
    lines = []
    failed = False

    def judge(passed, text):
        nonlocal failed
        failed |= not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {text}")

    figures = read_figures(figures_path, records.values())
    counts = {level: read_counts(Path(counts_dir) / f"{level}.txt", level) for level in LEVELS}
    recorded = {level: {name: figure(figures, records[level], column) for name, column in FIGURES.items()}
                for level in LEVELS}

    for level in LEVELS:
        placed = int(recorded[level]["placed_cells"])
        if counts[level][0] != placed:
            raise TargetError(f"{level}: the cell count has {counts[level][0]} final standard cells and the record "
                              f"{placed} placed cells under {records[level]}, so they come from different layouts")

    slices = counts["ce_top"][2].get(SLICE_BLOCK, 0)
    if slices == 0:
        raise TargetError(f"ce_top: no {SLICE_BLOCK} block in the cell count")
    slice_cells = int(recorded["ce_slice"]["placed_cells"])
    top_cells = int(recorded["ce_top"]["placed_cells"])
    engine_cells = slices * slice_cells + top_cells
    judge(engine_cells <= MAX_ENGINE_CELLS,
          f"placed cells of the engine: {slices} x {slice_cells:,} + {top_cells:,} = {engine_cells:,} "
          f"(at most {MAX_ENGINE_CELLS:,})")

    for level in LEVELS:
        scan_hold = counts[level][1]
        judge(scan_hold <= MAX_SCAN_HOLD[level],
              f"{level}: {scan_hold:,} hold buffers on scan paths (at most {MAX_SCAN_HOLD[level]:,})")

    engine_power = recorded["ce_top"]["power_mw"]
    judge(engine_power <= MAX_ENGINE_POWER_MW,
          f"power of the engine at TT on the workload: {engine_power:.2f} mW (at most {MAX_ENGINE_POWER_MW})")

    lines.append("")
    lines.append("power at TT on the workload, mW, as recorded under "
                 f"{', '.join(records[level] for level in LEVELS)} (the top's macros include its slices)")
    header = ("level", "total", "macros", "clock", "sequential", "combinational", "standard cells")
    rows = []
    for level in LEVELS:
        values = recorded[level]
        standard = values["power_mw"] - values["macro_power_mw"]
        rows.append((level, values["power_mw"], values["macro_power_mw"], values["clock_power_mw"],
                     values["sequential_power_mw"], values["combinational_power_mw"], standard))
    engine_standard = slices * rows[0][6] + rows[1][6]
    widths = [max(len(header[0]), *(len(row[0]) for row in rows))] + [max(len(name), 8) for name in header[1:]]
    lines.append("  ".join([header[0].ljust(widths[0])] + [name.rjust(width) for name, width in zip(header[1:], widths[1:])]))
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0])] + [f"{value:.2f}".rjust(width)
                                                             for value, width in zip(row[1:], widths[1:])]))
    lines.append(f"standard cells of the engine: {slices} x {rows[0][6]:.2f} + {rows[1][6]:.2f} = "
                 f"{engine_standard:.2f} mW")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", default="runs/signoff.csv", help="sign-off's recorded figures")
    parser.add_argument("--counts", default="build/cell_counts", help="folder of the cell-count reports")
    parser.add_argument("--top-record", default="ce_top",
                        help="name of the top's sign-off configuration, under which the record holds its figures")
    parser.add_argument("--report", help="file for the report, beside standard output")
    args = parser.parse_args()

    try:
        lines, failed = check(args.figures, args.counts, {"ce_slice": "ce_slice", "ce_top": args.top_record})
    except TargetError as error:
        lines, failed = [f"FAIL  {error}"], True
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
