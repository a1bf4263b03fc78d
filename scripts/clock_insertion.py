#!/usr/bin/env python3
"""Clock insertion delay and skew of the hardened block alone and of the flat top, at every corner."""

import argparse
import os
import re
import statistics
import sys
import time

from flat_timing import (CORNERS, HERE, CheckError, Design, common_arguments, input_faults, parse_flat, run_all,
                         spef_file)

MODE = "func"
# Registers on port paths stay within 5% of the period or 30 ps of the mean clock arrival, whichever is looser.
PORT_SHARE = 0.05
PORT_FLOOR = 30.0
# A metal-only ECO holds every clock wire, so a register's arrival can move only by the load that new
# wires couple onto the tree: at most 0.11 fF/um along 50 um of new wire beside one clock wire, on
# the weakest tree buffer (BUFx12f), doubled for the slew passed down and a second stage.
ARRIVAL_BOUND = {"SS": 6.6, "TT": 4.0, "FF": 2.8}
SIDES = {"start": "release 1.3's top", "eco": "the ECO'd top"}


def parse_clock(label, lines):
    """Split the clock lines off and leave the rest to the flat timing parser."""
    parsed = {"pins": [], "unclocked": [], "roots": [], "periods": {}}
    failures = []
    rest = []
    shapes = {"clock": 2, "pin": 6, "unclocked": 2, "root": 3}
    for line in lines:
        fields = line.split("\t")
        kind = fields[1] if len(fields) > 1 and fields[0] == "CLOCK" else ""
        if kind not in shapes:
            rest.append(line)
            continue
        values = fields[2:]
        if len(values) != shapes[kind]:
            failures.append(f"unrecognised result line: {line}")
            continue
        try:
            if kind == "clock":
                parsed["periods"][values[0]] = float(values[1])
            elif kind == "pin":
                clock, cell_kind, owner, roles, arrival, name = values
                parsed["pins"].append((clock, cell_kind, owner, set(roles.split(",")), float(arrival), name))
            elif kind == "unclocked":
                parsed["unclocked"].append(values[1])
            elif kind == "root":
                parsed["roots"].append((values[0], values[1], None if values[2] == "none" else float(values[2])))
        except ValueError:
            failures.append(f"unrecognised result line: {line}")
    flat, flat_failures = parse_flat(label, rest, "CLOCK")
    failures += flat_failures
    flat.update(parsed)
    return flat, failures


def summary(values):
    if not values:
        return None
    times = [value for value, _ in values]
    mean = statistics.fmean(times)
    return {"count": len(times), "mean": mean, "min": min(times), "max": max(times), "skew": max(times) - min(times)}


def deviation(values, mean):
    if not values:
        return None
    arrival, name = max(values, key=lambda item: abs(item[0] - mean))
    return arrival - mean, name


class Level:
    """Figures of one session: groups of clock pins, each judged against the mean of all registers."""

    def __init__(self, level, corner, parsed, failures, block_clock):
        self.level = level
        self.corner = corner
        self.failures = input_faults(parsed) + failures
        self.rows = []
        self.blocks = {}
        self.alone = {}
        if failures:
            return
        if "annotation" not in parsed:
            self.failures.append("no annotation result")
        elif any(parsed["annotation"]):
            unannotated, partial = parsed["annotation"]
            example = f", such as {parsed['drivers'][0]}" if parsed["drivers"] else ""
            self.failures.append(f"{unannotated} unannotated and {partial} partially unannotated nets{example}")
        if parsed["unclocked"]:
            self.failures.append(f"{len(parsed['unclocked'])} register clock pins without an arrival of their "
                                 f"clock, such as {parsed['unclocked'][0]}")
        sources = {clock: arrival for clock, _, arrival in parsed["roots"] if clock != "-"}
        block_pins = {source: arrival for clock, source, arrival in parsed["roots"] if clock == "-"}
        for clock, period in parsed["periods"].items():
            pins = [pin for pin in parsed["pins"] if pin[0] == clock]
            registers = [(pin[4], pin[5]) for pin in pins if pin[1] == "register"]
            if not registers:
                continue
            mean = statistics.fmean(value for value, _ in registers)
            bar = max(PORT_SHARE * period, PORT_FLOOR)
            self.row(clock, "all registers", registers, mean)
            owners = sorted({pin[2] for pin in pins if pin[2] != "-"})
            if owners:
                own = [(pin[4], pin[5]) for pin in pins if pin[1] == "register" and pin[2] == "-"]
                self.row(clock, "top's own registers", own, mean)
            ports = [(pin[4], pin[5]) for pin in pins if pin[1] == "register" and "port" in pin[3]]
            # A level's own port registers against its own mean are sign-off's clocks check, so
            # they are only reported here. The bar applies across the flat hierarchy.
            self.row(clock, "port registers", ports, mean, bar if owners else None)
            self.row(clock, "SRAM clock pins", [(pin[4], pin[5]) for pin in pins if pin[1] == "sram"], mean)
            if owners:
                sides = [(pin[4], pin[5]) for pin in pins
                         if pin[1] == "register" and pin[2] == "-" and "boundary" in pin[3]]
                self.row(clock, "top registers at blocks", sides, mean)
            for owner in owners:
                inside = [(pin[4], pin[5]) for pin in pins if pin[1] == "register" and pin[2] == owner]
                boundary = [(pin[4], pin[5]) for pin in pins
                            if pin[1] == "register" and pin[2] == owner and "boundary" in pin[3]]
                self.row(clock, f"{owner} registers", inside, mean)
                self.row(clock, f"{owner} port registers", boundary, mean, bar)
                root = block_pins.get(f"{owner}/{block_clock}")
                if root is None:
                    self.failures.append(f"{owner}: no clock arrival at its {block_clock} pin")
                    continue
                own_mean = statistics.fmean(value for value, _ in own) if own else None
                self.blocks[owner] = {"pin": root, "insertion": statistics.fmean(v for v, _ in inside) - root,
                                      "top_mean": own_mean, "clock": clock}
            if not any(pin[2] != "-" for pin in parsed["pins"]):
                root = sources.get(clock)
                if root is None:
                    self.failures.append(f"{clock}: no arrival at the clock port")
                else:
                    self.alone[clock] = {"pin": root, "insertion": mean - root}

    def row(self, clock, group, values, mean, bar=None):
        figures = summary(values)
        if figures is None:
            if bar is not None:
                self.failures.append(f"{clock}: no {group}")
            return
        offset, name = deviation(values, mean)
        verdict = ""
        if bar is not None:
            verdict = "pass" if abs(offset) <= bar else "FAIL"
            if verdict == "FAIL":
                self.failures.append(f"{clock} {group}: {name} is {offset:+.1f} ps from the mean of "
                                     f"{mean:.1f} ps, beyond {bar:.1f}")
        self.rows.append((clock, group, figures, offset, name, bar, verdict))


def spef_origin(path):
    """Program and version that wrote a SPEF file, from its header."""
    with open(path) as handle:
        head = handle.read(4096)
    found = [re.search(rf'^\*{key}\s+"([^"]*)"', head, flags=re.M) for key in ("PROGRAM", "VERSION")]
    if not all(found):
        raise CheckError(f"{path}: no *PROGRAM or *VERSION in the header")
    return " ".join(match.group(1) for match in found)


def session_faults(parsed, failures):
    faults = input_faults(parsed) + failures
    if failures:
        return faults
    if "annotation" not in parsed:
        faults.append("no annotation result")
    elif any(parsed["annotation"]):
        unannotated, partial = parsed["annotation"]
        example = f", such as {parsed['drivers'][0]}" if parsed["drivers"] else ""
        faults.append(f"{unannotated} unannotated and {partial} partially unannotated nets{example}")
    if parsed.get("unclocked"):
        faults.append(f"{len(parsed['unclocked'])} clock pins without an arrival, such as {parsed['unclocked'][0]}")
    if not parsed.get("pins"):
        faults.append("no clock pin")
    return faults


def compare_arrivals(results, corners):
    """Each clock pin's arrival on the ECO'd top against release 1.3's top, corner by corner."""
    rows = []
    failures = []
    for corner in corners:
        sides = {}
        for side, title in SIDES.items():
            parsed, session_failures = results[(side, corner)][:2]
            faults = session_faults(parsed, session_failures)
            failures += [(corner, f"{title}: {fault}") for fault in faults]
            sides[side] = None if faults else {pin[5]: pin for pin in parsed["pins"]}
        if None in sides.values():
            continue
        before, after = sides["start"], sides["eco"]
        missing = sorted(set(before) - set(after))
        added = sorted(set(after) - set(before))
        if missing:
            failures.append((corner, f"{len(missing)} clock pins of release 1.3's top missing, such as {missing[0]}"))
        if added:
            failures.append((corner, f"{len(added)} clock pins that release 1.3's top lacks, such as {added[0]}"))
        moved = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
        if moved:
            failures.append((corner, f"{len(moved)} clock pins on another clock, such as {moved[0]} "
                                     f"({before[moved[0]][0]} to {after[moved[0]][0]})"))
        bound = ARRIVAL_BOUND[corner]
        for clock in sorted({pin[0] for pin in before.values()}):
            deltas = sorted((after[name][4] - pin[4], name) for name, pin in before.items()
                            if pin[0] == clock and name in after and after[name][0] == clock)
            if not deltas:
                continue
            values = [delta for delta, _ in deltas]
            worst, name = max(deltas, key=lambda item: abs(item[0]))
            beyond = sum(abs(value) > bound for value in values)
            rows.append((corner, clock, len(values), statistics.fmean(values), values[0], values[-1], worst, name,
                         bound, "FAIL" if beyond else "pass"))
            if beyond:
                failures.append((corner, f"{clock}: {beyond} of {len(values)} clock pins moved by more than "
                                         f"{bound:.1f} ps against release 1.3's top, worst {name} {worst:+.1f} ps"))
    return rows, failures


def write_report(path, levels, seconds, estimate, elapsed, comparison=None):
    lines = []
    if estimate:
        lines.append("ESTIMATE: the top's own nets have no parasitics. These are NOT clock insertion results.")
    lines.append(f"Clock arrival in mode {MODE}, in ps from the clock edge at the source, each pin midway between "
                 "early and late")
    lines.append("")
    header = ("level", "corner", "clock", "group", "count", "mean", "min", "max", "skew", "worst from mean", "bar",
              "result")
    rows = [header]
    for level in levels:
        for clock, group, figures, offset, name, bar, verdict in level.rows:
            rows.append((level.level, level.corner, clock, group, str(figures["count"]), f"{figures['mean']:.1f}",
                         f"{figures['min']:.1f}", f"{figures['max']:.1f}", f"{figures['skew']:.1f}", f"{offset:+.1f}",
                         "" if bar is None else f"{bar:.1f}", verdict))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    if len(rows) > 1 or comparison is None:
        for row in rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Insertion delay of the block alone, from its clock port
    alone = {}
    for level in levels:
        for clock, block in level.alone.items():
            alone[(level.corner, clock)] = block
            if len(alone) == 1:
                lines.append("")
                lines.append("Insertion delay alone: mean register arrival less the arrival at the clock port's "
                             "first cells")
            lines.append(f"  {level.level} {level.corner} {clock}: clock port {block['pin']:.1f}, "
                         f"insertion {block['insertion']:.1f}")

    # Balance of each block against the top's own registers
    balance = [("corner", "block", "clock pin", "pin target", "insertion flat", "insertion alone",
                "pin + insertion", "top's own mean", "block - top")]
    for level in levels:
        for owner, block in sorted(level.blocks.items()):
            reference = alone.get((level.corner, block["clock"]))
            arrived = block["pin"] + block["insertion"]
            top_mean = block["top_mean"]
            target = "-" if reference is None or top_mean is None else f"{top_mean - reference['insertion']:.1f}"
            balance.append((level.corner, owner, f"{block['pin']:.1f}", target, f"{block['insertion']:.1f}",
                            "-" if reference is None else f"{reference['insertion']:.1f}", f"{arrived:.1f}",
                            "-" if top_mean is None else f"{top_mean:.1f}",
                            "-" if top_mean is None else f"{arrived - top_mean:+.1f}"))
    if len(balance) > 1:
        lines.append("")
        lines.append("Blocks in the flat top: arrival at the block's clock pin, against the target of the top's own "
                     "mean less the block's insertion delay alone")
        widths = [max(len(row[column]) for row in balance) for column in range(len(balance[0]))]
        for row in balance:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    if comparison is not None:
        rows, _ = comparison
        table = [("corner", "clock", "pins", "mean change", "min", "max", "worst pin", "bound", "result")]
        for corner, clock, count, mean, low, high, worst, name, bound, verdict in rows:
            table.append((corner, clock, str(count), f"{mean:+.2f}", f"{low:+.2f}", f"{high:+.2f}",
                          f"{name} {worst:+.2f}", f"{bound:.1f}", verdict))
        lines.append("")
        lines.append("Clock arrival on the ECO'd top less that on release 1.3's top, at the clock pin of every register "
                     "and SRAM, the slices' among them, in ps")
        widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
        for row in table:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    if levels:
        lines.append("")
        lines.append("Worst registers")
    for level in levels:
        for clock, group, figures, offset, name, bar, verdict in level.rows:
            if bar is not None:
                lines.append(f"  {level.level} {level.corner} {clock} {group}: {name} at {offset:+.1f} ps")
    lines.append("")
    for label, value in sorted(seconds.items()):
        lines.append(f"session {' '.join(label)}: {value:.0f} s")
    failures = [(f"{level.level} {level.corner}", failure) for level in levels for failure in level.failures]
    if comparison is not None:
        failures += [(f"compare {corner}", failure) for corner, failure in comparison[1]]
    for label, failure in failures:
        lines.append(f"FAIL  {label}: {failure}")
    if failures:
        verdict = f"CLOCK INSERTION FAIL ({len(failures)} failed, {elapsed:.0f} s)"
    elif estimate:
        verdict = f"CLOCK INSERTION ESTIMATE, NOT A RESULT ({elapsed:.0f} s)"
    else:
        verdict = f"CLOCK INSERTION PASS ({elapsed:.0f} s)"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common_arguments(parser, os.path.join("build", "checks", "clock_insertion.txt"))
    parser.add_argument("--sdc-dir", default=os.path.join(os.path.dirname(HERE), "constraints"),
                        help="folder of the SDC files, one for each level and mode (LEVEL_MODE.sdc)")
    parser.add_argument("--levels", nargs="+", default=["block", "top"], choices=["block", "top", "compare"],
                        help="compare: the arrivals of --eco-netlist against those of --start-netlist")
    parser.add_argument("--start-netlist", default="", help="netlist of the top that a metal-only ECO started from")
    parser.add_argument("--start-spef", default="", help="its SPEF, one file or a pattern with {corner}")
    parser.add_argument("--eco-netlist", default="", help="netlist of the ECO'd top")
    parser.add_argument("--eco-spef", default="",
                        help="its SPEF, from the same extraction as --start-spef, one file or a pattern with {corner}")
    parser.add_argument("--excluded-ports", default="scan_en", help="ports whose registers are not port registers")
    parser.add_argument("--estimate-top", action="store_true",
                        help="development only: the top's nets without parasitics; never a result")
    args = parser.parse_args()
    start = time.time()
    work = os.path.abspath(args.work or os.path.splitext(args.out)[0])

    try:
        os.makedirs(work, exist_ok=True)
        designs = {}
        if "top" in args.levels:
            if not args.top_netlist:
                raise CheckError("no --top-netlist given")
            designs["top"] = Design(args, os.path.join(work, "top"))
            if not designs["top"].blocks:
                raise CheckError("the top instances no block of --block-netlist")
            if not args.estimate_top and not args.top_spef:
                raise CheckError("no --top-spef given")
        if "block" in args.levels:
            if not args.block_netlist:
                raise CheckError("no --block-netlist given")
            alone = argparse.Namespace(**vars(args))
            alone.top_netlist, alone.block_netlist, alone.top_module = args.block_netlist, "", ""
            designs["block"] = Design(alone, os.path.join(work, "block"))
        if not args.block_spef:
            raise CheckError("no --block-spef given")

        # Both tops of the comparison from one extraction, so that only the layouts differ
        if "compare" in args.levels:
            for side, netlist, spef in (("start", args.start_netlist, args.start_spef),
                                        ("eco", args.eco_netlist, args.eco_spef)):
                if not netlist or not spef:
                    raise CheckError(f"no --{side}-netlist or --{side}-spef given")
                side_args = argparse.Namespace(**vars(args))
                side_args.top_netlist = netlist
                designs[side] = Design(side_args, os.path.join(work, side))
                if not designs[side].blocks:
                    raise CheckError(f"{netlist} instances no block of --block-netlist")
            for corner in args.corners:
                origins = {side: spef_origin(spef_file(spef, corner))
                           for side, spef in (("start", args.start_spef), ("eco", args.eco_spef))}
                if origins["start"] != origins["eco"]:
                    raise CheckError(f"{corner}: the ECO'd top's SPEF was written by {origins['eco']}, release 1.3's "
                                     f"by {origins['start']}; the comparison needs one extraction")
        sessions = []
        for key, design in designs.items():
            os.makedirs(design.work, exist_ok=True)
            for corner in args.corners:
                environment = design.environment(MODE, corner, os.path.join(args.sdc_dir, f"{design.top}_{MODE}.sdc"))
                if key == "top":
                    spef = design.parasitics(corner, args.top_spef, args.block_spef, args.estimate_top)
                elif key in SIDES:
                    spef = design.parasitics(corner, args.start_spef if key == "start" else args.eco_spef,
                                             args.block_spef, False)
                else:
                    first = designs["top"].blocks[0] if "top" in designs else ""
                    spef = ["-", spef_file(args.block_spef, corner, first)]
                environment.update({
                    "FLAT_LIBERTY": " ".join(design.liberty(corner)),
                    "FLAT_NETLISTS": " ".join([design.stub] + design.netlists),
                    "FLAT_SPEF": " ".join(spef),
                    "FLAT_ESTIMATE": "1" if key == "top" and args.estimate_top else "0",
                    "FLAT_EXCLUDED_PORTS": args.excluded_ports,
                })
                label = (key, corner) if key in SIDES else (design.top, corner)
                sessions.append((label, environment, os.path.join(design.work, corner)))
        results = run_all(sessions, args.jobs, args.timeout, args.sta.split(),
                          os.path.join(HERE, "clock_insertion.tcl"), "CLOCK", parse_clock)
    except (CheckError, OSError) as error:
        print(f"FAIL  {error}")
        print(f"CLOCK INSERTION FAIL ({time.time() - start:.0f} s)")
        return 1

    levels = [Level(level, corner, parsed, failures, args.block_clock)
              for (level, corner), (parsed, failures, _, _) in sorted(
                  results.items(), key=lambda item: (item[0][0] != "ce_slice", list(CORNERS).index(item[0][1])))
              if level not in SIDES]
    comparison = compare_arrivals(results, args.corners) if "compare" in args.levels else None
    seconds = {label: result[2] for label, result in results.items()}
    failures = write_report(args.out, levels, seconds, args.estimate_top, time.time() - start, comparison)
    if failures:
        return 1
    return 3 if args.estimate_top else 0


if __name__ == "__main__":
    sys.exit(main())
