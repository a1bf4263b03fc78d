#!/usr/bin/env python3
"""Hold release 1.1's own targets on cells, scan-path hold buffers and power to their bounds, judged
without the spares and given with them too."""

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
COUNT_SPARES = re.compile(r"spares with the cells that serve only them: (\d+) cells, [\d.]+ um2 \((\d+) spare cells, "
                          r"(\d+) clock buffers, (\d+) hold buffers\); final standard cells without them: (\d+)")
COUNT_USED = re.compile(r"spares used by the ECO as logic: (\d+) cells \((\d+) tie cells, (\d+) gates, (\d+) flops\), "
                        r"in the final standard cells without the spares")
POWER_SPARES = re.compile(r"spares with the cells that serve only them: (\d+) cells \((\d+) spare cells, "
                          r"(\d+) clock buffers, (\d+) hold buffers\), ([\d.]+) mW")
WHY_WITHOUT = ("The figures are judged without the spares, since release 1.1's bounds were set on a layout that had none. "
               "The spares here are the spare cells, the clock-tree cells that reach only spare flops and the hold "
               "buffers that end only at a spare's scan input, and each figure is also given with them. A spare that a "
               "metal-only ECO uses counts as logic.")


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
    """Final standard cells, scan-path hold buffers, hardened blocks, and the spares with their cells and
    hold buffers, from one level's cell-count report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TargetError(f"cannot read the cell counts {path}: {error}")

    final_cells = None
    blocks = None
    spares = None
    used = 0
    for number, line in enumerate(lines, 1):
        if line.startswith("spares used by the ECO as logic:"):
            match = COUNT_USED.fullmatch(line)
            if not match or sum(int(value) for value in match.groups()[1:]) != int(match.group(1)):
                raise TargetError(f"{path}:{number}: line not understood: {line}")
            used = int(match.group(1))
        elif line.startswith("spares with the cells that serve only them:"):
            match = COUNT_SPARES.fullmatch(line)
            if not match:
                raise TargetError(f"{path}:{number}: line not understood: {line}")
            total, cells, clock, hold, without = (int(value) for value in match.groups())
            if cells + clock + hold != total:
                raise TargetError(f"{path}:{number}: spare rows add up to {cells + clock + hold}, not {total}")
            spares = (total, hold, without)
        elif line.startswith(FINAL_CELLS_ROW):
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
    if spares is None:
        raise TargetError(f"{path}: no line of spares")
    if final_cells - spares[0] != spares[2]:
        raise TargetError(f"{path}: {final_cells} final standard cells less {spares[0]} spares is not {spares[2]}")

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
    # The count lists only the paths that have a hold buffer, so a missing row is none. A hold buffer
    # that ends only at a spare's scan input is on a scan path.
    scan_hold = places.get("scan path", 0)
    if spares[1] > scan_hold:
        raise TargetError(f"{path}: {spares[1]} hold buffers end only at spare scan inputs, but {scan_hold} sit on scan paths")
    return {"final_cells": final_cells, "scan_hold": scan_hold, "blocks": blocks, "spares": spares[0],
            "spare_hold": spares[1], "used": used}


def read_power(path, level):
    """The spares' cells and power from one level's report of the power split."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise TargetError(f"cannot read the power split {path}: {error}")
    found = None
    for number, line in enumerate(lines, 1):
        if line.startswith("spares with the cells that serve only them:"):
            match = POWER_SPARES.fullmatch(line)
            if not match or found is not None:
                raise TargetError(f"{path}:{number}: line not understood: {line}")
            total, cells, clock, hold = (int(value) for value in match.groups()[:4])
            if cells + clock + hold != total:
                raise TargetError(f"{path}:{number}: spare rows add up to {cells + clock + hold}, not {total}")
            found = (total, float(match.group(5)))
    if found is None:
        raise TargetError(f"{path}: no line of spares")
    if f"{level} total at TT on the workload:" not in "\n".join(lines):
        raise TargetError(f"{path}: no total of {level}, so the split did not finish")
    return found


# Report

def check(figures_path, counts_dir, power_dir, records):
    lines = [WHY_WITHOUT]
    failed = False

    def judge(passed, text):
        nonlocal failed
        failed |= not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {text}")

    figures = read_figures(figures_path, records.values())
    counts = {level: read_counts(Path(counts_dir) / f"{level}.txt", level) for level in LEVELS}
    power = {level: read_power(Path(power_dir) / f"{level}.txt", level) for level in LEVELS}
    recorded = {level: {name: figure(figures, records[level], column) for name, column in FIGURES.items()}
                for level in LEVELS}

    for level in LEVELS:
        placed = int(recorded[level]["placed_cells"])
        if counts[level]["final_cells"] != placed:
            raise TargetError(f"{level}: the cell count has {counts[level]['final_cells']} final standard cells and "
                              f"the record {placed} placed cells under {records[level]}, so they come from different layouts")
        if counts[level]["spares"] != power[level][0]:
            raise TargetError(f"{level}: the cell count has {counts[level]['spares']} spares with the cells that serve "
                              f"only them and the power split {power[level][0]}, so they come from different layouts")

    slices = counts["ce_top"]["blocks"].get(SLICE_BLOCK, 0)
    if slices == 0:
        raise TargetError(f"ce_top: no {SLICE_BLOCK} block in the cell count")
    slice_cells = int(recorded["ce_slice"]["placed_cells"])
    top_cells = int(recorded["ce_top"]["placed_cells"])
    engine_cells = slices * slice_cells + top_cells
    slice_without = slice_cells - counts["ce_slice"]["spares"]
    top_without = top_cells - counts["ce_top"]["spares"]
    engine_without = slices * slice_without + top_without
    used = [f"{counts[level]['used']} at {level}" for level in LEVELS if counts[level]["used"]]
    judge(engine_without <= MAX_ENGINE_CELLS,
          f"placed cells of the engine without the spares: {slices} x {slice_without:,} + {top_without:,} = "
          f"{engine_without:,} (at most {MAX_ENGINE_CELLS:,}), and with them {slices} x {slice_cells:,} + "
          f"{top_cells:,} = {engine_cells:,}" +
          (f"; the spares that the ECO uses count as logic ({', '.join(used)})" if used else ""))

    for level in LEVELS:
        scan_hold = counts[level]["scan_hold"]
        without = scan_hold - counts[level]["spare_hold"]
        judge(without <= MAX_SCAN_HOLD[level],
              f"{level}: {without:,} hold buffers on scan paths without the spares (at most {MAX_SCAN_HOLD[level]:,}), "
              f"and {scan_hold:,} with them")

    # The spares' power comes from the power split, since sign-off records none by kind of cell.
    engine_power = recorded["ce_top"]["power_mw"]
    spare_power = slices * power["ce_slice"][1] + power["ce_top"][1]
    power_without = engine_power - spare_power
    judge(power_without <= MAX_ENGINE_POWER_MW,
          f"power of the engine at TT on the workload without the spares: {power_without:.2f} mW "
          f"(at most {MAX_ENGINE_POWER_MW}), and with them {engine_power:.2f} mW as recorded, of which the power "
          f"split gives {slices} x {power['ce_slice'][1]:.3f} + {power['ce_top'][1]:.3f} mW to the spares")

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
                 f"{engine_standard:.2f} mW with the spares, {engine_standard - spare_power:.2f} mW without them")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", default="runs/signoff.csv", help="sign-off's recorded figures")
    parser.add_argument("--counts", default="build/cell_counts", help="folder of the cell-count reports")
    parser.add_argument("--power", default="build/power_groups", help="folder of the power split's reports")
    parser.add_argument("--top-record", default="ce_top",
                        help="name of the top's sign-off configuration, under which the record holds its figures")
    parser.add_argument("--report", help="file for the report, beside standard output")
    args = parser.parse_args()

    try:
        lines, failed = check(args.figures, args.counts, args.power, {"ce_slice": "ce_slice", "ce_top": args.top_record})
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
