#!/usr/bin/env python3
"""Split one level's power at TT on the workload into macros, clock tree, registers, repair buffers, logic
and spares."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_counts  # noqa: E402

KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
KIT_FLAVOURS = ("RVT", "LVT", "SLVT")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MIN_ANNOTATED = 0.95

# Row of each kind of cell, in report order
GROUPS = ("macros", "hardened blocks", "clock tree", "registers", "hold buffers", "setup and electrical repair",
          "port buffers", "other logic", "spares")
INSERTED_GROUP = {"clock tree": "clock tree", "hold repair": "hold buffers", "setup repair": "setup and electrical repair",
                  "electrical repair": "setup and electrical repair", "port buffers": "port buffers",
                  "tie": "other logic", "other": "other logic", "spare cells": "spares", "spare clock tree": "spares",
                  "spare hold buffers": "spares", "used spares": "other logic"}


class PowerError(Exception):
    pass


def kit_liberty(platform):
    files = []
    for group in KIT_GROUPS:
        for flavour in KIT_FLAVOURS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise PowerError(f"expected one TT Liberty file of {group} {flavour} in {platform}, found {len(found)}")
            files += found
    return files


def macro_allowance(config):
    """Power that sign-off adds to each instance of a macro, from the configuration and its includes."""
    allowance = {}
    pending = [config]
    while pending:
        path = pending.pop()
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise PowerError(f"cannot read {path}: {error}")
        allowance.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending += [include] if isinstance(include, str) else include
    return allowance


def block_total(text):
    """Level name and total of a report written by this script."""
    name, _, path = text.partition("=")
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read the power report of {name}: {error}")
    for line in lines:
        match = re.fullmatch(rf"{re.escape(name)} total at TT on the workload: ([\d.]+) mW", line)
        if match:
            return name, float(match.group(1))
    raise PowerError(f"{path}: no total of {name}")


def run_timer(args, liberty, table, log):
    environment = dict(os.environ, POWER_LIBERTY=" ".join(liberty), POWER_NETLIST=args.netlist, POWER_TOP=args.level,
                       POWER_SPEF=args.spef, POWER_SDC=args.sdc, POWER_ACTIVITY=args.activity, POWER_TABLE=table)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.tcl")
    try:
        done = subprocess.run([args.sta, "-no_splash", "-exit", script], env=environment, capture_output=True,
                              text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PowerError(f"timer did not finish: {error}")
    Path(log).write_text(done.stdout + done.stderr)
    lines = (done.stdout + done.stderr).splitlines()
    for line in lines:
        if line.startswith("POWER ERROR") or re.match(r"^Error", line):
            raise PowerError(f"timer: {line} (log {log})")
    if done.returncode != 0 or "POWER END" not in lines:
        raise PowerError(f"timer ended with code {done.returncode} before its last step (log {log})")
    pins = [line.split()[2:] for line in lines if line.startswith("POWER PINS ")]
    if len(pins) != 1 or len(pins[0]) != 2:
        raise PowerError(f"timer printed no count of annotated pins (log {log})")
    return int(pins[0][0]), int(pins[0][1])


def read_table(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise PowerError(f"cannot read the timer's table: {error}")
    # The timer escapes the brackets of instance names, which JSON does not allow.
    text = text.replace("\\[", "[").replace("\\]", "]")
    try:
        rows = json.loads(text)
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: {error}")
    power = {}
    for row in rows:
        try:
            power[row["name"]] = tuple(float(row[key]) for key in ("internal", "switching", "leakage", "total"))
        except (KeyError, TypeError, ValueError):
            raise PowerError(f"{path}: row not understood: {row}")
    return power


def group_of(name, master, synthesized, blocks, serving, used):
    if cell_counts.is_block(master):
        return "hardened blocks" if master in blocks else "macros"
    if cell_counts.PHYSICAL.match(master):
        return None
    if name in synthesized:
        if CLOCK_GATE.match(master):
            return "clock tree"
        if REGISTER.match(master):
            return "registers"
        return "other logic"
    return INSERTED_GROUP[cell_counts.kind_of(name, master, synthesized, serving=serving, used=used)]


def split(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    table = work / f"{args.level}_instances.json"
    log = work / f"{args.level}_timer.log"
    if table.exists():
        table.unlink()

    blocks = dict(block_total(text) for text in args.block)
    allowance = macro_allowance(args.config)
    liberty = kit_liberty(args.platform) + args.liberty
    annotated, defaulted = run_timer(args, liberty, str(table), str(log))
    power = read_table(table)

    # The spares take the cells that serve only them, as in the cell count.
    try:
        directions, _ = cell_counts.read_lef(args.lef)
        synth = cell_counts.Netlist(args.synth)
        final = cell_counts.Netlist(args.netlist)
        synthesized = set(synth.masters)
        used = cell_counts.read_used_spares(args.used_spares) if args.used_spares else frozenset()
        serving = cell_counts.spare_servants(final, cell_counts.Graph(final, directions), directions, synthesized,
                                             used=used)
    except cell_counts.CountError as error:
        raise PowerError(str(error))

    rows = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    spare_parts = defaultdict(int)
    for name, master in final.masters.items():
        group = group_of(name, master, synthesized, blocks, serving, used)
        if group is None:
            continue
        if group == "spares":
            spare_parts[serving.get(name, "spare cells")] += 1
        row = rows[group]
        row[0] += 1
        if group == "hardened blocks":
            row[4] += blocks[master]
            continue
        if name not in power:
            raise PowerError(f"no power of {name} ({master}) in the timer's table")
        for column, value in enumerate(power[name], 1):
            row[column] += value * 1000
        if group == "macros":
            if master not in allowance:
                raise PowerError(f"macro {master} has no [power] macro_mw in {args.config} or its includes")
            row[4] += allowance[master]
    unknown = set(power) - set(final.masters)
    if unknown:
        raise PowerError(f"{len(unknown)} instances of the timer's table are not in {args.netlist}, "
                         f"such as {sorted(unknown)[0]}")

    total = sum(row[4] for row in rows.values())
    body = []
    for group in GROUPS:
        if group not in rows:
            continue
        count, internal, switching, leakage, group_total = rows[group]
        if group == "hardened blocks":
            body.append([group, count, "", "", "", f"{group_total:.3f}", f"{100 * group_total / total:.1f}"])
        else:
            body.append([group, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{group_total:.3f}",
                         f"{100 * group_total / total:.1f}"])
    body.append(["total", sum(row[0] for row in rows.values()), "", "", "", f"{total:.3f}", "100.0"])
    out = [f"{args.level}: power at TT on the workload by kind of cell, mW ({args.netlist})",
           cell_counts.table(["group", "cells", "internal", "switching", "leakage", "total", "share %"], body)]
    for master, milliwatts in sorted(allowance.items()):
        out.append(f"macros include the configuration's {milliwatts} mW for each {master}")
    for master, milliwatts in sorted(blocks.items()):
        out.append(f"each {master} counts its own level's total, {milliwatts:.3f} mW")
    spares = rows.get("spares", [0, 0.0, 0.0, 0.0, 0.0])
    out.append(f"spares with the cells that serve only them: {spares[0]} cells ({spare_parts['spare cells']} spare cells, "
               f"{spare_parts['spare clock tree']} clock buffers, {spare_parts['spare hold buffers']} hold buffers), "
               f"{spares[4]:.3f} mW")

    share = annotated / (annotated + defaulted) if annotated + defaulted else 0.0
    out.append(f"standard-cell output pins with the workload's or the clock's activity: {annotated} of {annotated + defaulted} "
               f"({100 * share:.1f}%)")
    out.append(f"{args.level} total at TT on the workload: {total:.3f} mW")
    text = "\n".join(out) + "\n"
    if share < MIN_ANNOTATED:
        raise PowerError(f"{args.level}: only {100 * share:.1f}% of the standard-cell output pins have the workload's activity "
                         f"(at least {100 * MIN_ANNOTATED:.0f}%)\n{text}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name, such as ce_slice")
    parser.add_argument("--synth", required=True, help="synthesized netlist, which tells added cells from synthesized")
    parser.add_argument("--netlist", required=True, help="final netlist that the activity and parasitics belong to")
    parser.add_argument("--spef", required=True, help="parasitics at TT")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--activity", required=True, help="sign-off's activity of the workload, as a timer script")
    parser.add_argument("--platform", required=True, help="the platform's asap7 folder")
    parser.add_argument("--liberty", action="append", default=[], help="TT Liberty of a macro or block (repeat)")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for the macro power")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF with the pins of the masters, macros and blocks (repeat), to trace the spares' cells")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=REPORT: a hardened block and its own report from this script (repeat)")
    parser.add_argument("--work", required=True, help="folder for the timer's table and log")
    parser.add_argument("--report", help="file for the table, beside standard output")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only ECO uses, which count as logic")
    parser.add_argument("--sta", default="sta", help="timer command")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the timer")
    args = parser.parse_args()

    try:
        text = split(args)
    except PowerError as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
