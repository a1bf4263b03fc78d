#!/usr/bin/env python3
"""Flat timing of the whole hierarchy in every mode and corner, one static timing session each."""

import argparse
import collections
import concurrent.futures
import gzip
import os
import re
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")
LIBERTY_GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120"))
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", flags=re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", flags=re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
NO_PATH = 1e20


class CheckError(Exception):
    pass


# Netlists

class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing file: {path}")
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.modules = MODULE.findall(text)
        self.instances = [(master, name) for master, name in INSTANCE.findall(text) if master not in KEYWORDS]
        every = collections.Counter(master for master, _ in self.instances)
        empty = collections.Counter(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\)\s*;", text, flags=re.M))
        self.connected = {master for master, count in every.items() if count > empty[master]}

    def masters(self):
        return {master for master, _ in self.instances}


def block_instances(top, module):
    return sorted(name.lstrip("\\") for master, name in top.instances if master == module)


# Liberty, LEF and parasitics of the kit

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(path):
    with open_text(path) as handle:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", handle.read(), flags=re.M))


def kit_liberty(lib_dir, group, flavour, corner, date):
    path = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib")
    for candidate in (path, path + ".gz"):
        if os.path.isfile(candidate):
            return candidate
    raise CheckError(f"missing file: {path}(.gz)")


def ungated_copy(source, target):
    """Copy a sequential library without the condition on each clock gate's enabled CLK to GCLK arc."""
    groups = []
    cell = ""
    pin = ""
    with open_text(source) as handle, open(target + ".part", "w") as out:
        for line in handle:
            stripped = line.strip()
            found = re.match(r"(cell|pin)\s*\(\s*\"?([\w$]+)", stripped)
            if found and found.group(1) == "cell":
                cell = found.group(2)
            elif found:
                pin = found.group(2)
            opened = re.match(r"(\w+)\s*\(.*\{\s*$", stripped)
            if stripped.endswith("{"):
                groups.append(opened.group(1) if opened else "")
            if (cell.startswith("ICG") and pin == "GCLK" and groups and groups[-1] == "timing"
                    and stripped == 'when : "(ENA) + (!ENA * SE)";'):
                line = line[:len(line) - len(line.lstrip())] + "\n"
            if stripped.startswith("}"):
                groups.pop()
            out.write(line)
    os.replace(target + ".part", target)


def liberty_files(platform, corner, flavours, macros, work):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavour in sorted(flavours):
        for group, date in LIBERTY_GROUPS:
            path = kit_liberty(lib_dir, group, flavour, corner, date)
            if group == "SEQ":
                # Clock gates keep their enabled clock arc in every mode, whatever case analysis sets on ENA and
                # SE. Only that one condition is dropped, in a copy made for this run.
                copy = os.path.join(work, "liberty", os.path.basename(path).removesuffix(".gz"))
                os.makedirs(os.path.dirname(copy), exist_ok=True)
                ungated_copy(path, copy)
                path = copy
            files.append(path)
    for macro in sorted(macros):
        path = os.path.join(lib_dir, f"{macro}.lib")
        if not os.path.isfile(path):
            raise CheckError(f"missing file: {path}")
        files.append(path)
    return files


def physical_masters(platform, masters):
    """Masters that the LEF marks as taps, fillers or end caps: they have no timing view."""
    found = set()
    lef_dir = os.path.join(platform, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, flags=re.M)
            if macro in masters and kind and kind.group(1).strip().startswith(PHYSICAL_CLASSES):
                found.add(macro)
    return found


def spef_file(pattern, corner, instance=""):
    path = pattern.replace("{corner}", corner).replace("{instance}", instance)
    if not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")
    with open(path) as handle:
        head = handle.read(4096)
    divider = re.search(r"^\*DIVIDER\s+(\S)", head, flags=re.M)
    if not divider:
        raise CheckError(f"{path}: no *DIVIDER in the header, so not a SPEF file")
    if divider.group(1) != "/":
        raise CheckError(f"{path}: hierarchy divider {divider.group(1)}, where the timer reads /")
    return path


# Design set-up shared with the clock insertion report

class Design:
    def __init__(self, args, work):
        self.top_netlist = Netlist(args.top_netlist)
        self.block_netlist = Netlist(args.block_netlist) if args.block_netlist else None
        self.top = args.top_module or (self.top_netlist.modules[-1] if self.top_netlist.modules else "")
        if self.top not in self.top_netlist.modules:
            raise CheckError(f"{args.top_netlist} has no module {self.top}")
        self.block = ""
        self.blocks = []
        if self.block_netlist:
            used = [module for module in self.block_netlist.modules if block_instances(self.top_netlist, module)]
            if len(used) != 1:
                raise CheckError(f"{args.top_netlist} instances {len(used)} modules of {args.block_netlist}, not one")
            self.block = used[0]
            self.blocks = block_instances(self.top_netlist, self.block)
        netlists = [netlist for netlist in (self.block_netlist, self.top_netlist) if netlist]
        defined = set()
        masters = set()
        for netlist in netlists:
            defined.update(netlist.modules)
            masters.update(netlist.masters())
        cells = masters - defined
        self.flavours = {FLAVOURS[CELL_FLAVOUR.search(cell).group(1)] for cell in cells if CELL_FLAVOUR.search(cell)}
        self.macros = {cell for cell in cells if not CELL_FLAVOUR.search(cell)
                       and os.path.isfile(os.path.join(args.platform, "lib", "NLDM", f"{cell}.lib"))}
        self.platform = args.platform
        self.block_clock = args.block_clock
        self.work = work
        self.cells = cells
        self.netlists = [netlist.path for netlist in netlists]
        self.connected = set().union(*(netlist.connected for netlist in netlists))
        self.stub = ""
        self.physical = set()

    def liberty(self, corner):
        files = liberty_files(self.platform, corner, self.flavours, self.macros, self.work)
        if not self.stub:
            # Taps and fillers have no Liberty view. They link as empty modules, which is only sound while no pin of
            # theirs is connected.
            timed = set()
            for path in files:
                timed |= liberty_cells(path)
            self.physical = physical_masters(self.platform, self.cells - timed)
            connected = self.physical & self.connected
            if connected:
                raise CheckError(f"physical-only cells with connected pins: {', '.join(sorted(connected))}")
            self.stub = os.path.join(self.work, "physical_cells.v")
            with open(self.stub, "w") as handle:
                for master in sorted(self.physical):
                    handle.write(f"module {master} ();\nendmodule\n")
        return files

    def parasitics(self, corner, top_spef, block_spef, estimate):
        pairs = []
        if not estimate:
            pairs += ["-", spef_file(top_spef, corner)]
        for instance in self.blocks:
            pairs += [instance, spef_file(block_spef, corner, instance)]
        return pairs

    def environment(self, mode, corner, sdc):
        if not os.path.isfile(sdc):
            raise CheckError(f"missing file: {sdc}")
        # The top reads each block as one view, so the block's own macro derates come from a file beside the SDC.
        block_sdc = ""
        if self.block:
            block_sdc = os.path.join(os.path.dirname(os.path.abspath(sdc)), f"{self.block}_macros.tcl")
            if not os.path.isfile(block_sdc):
                raise CheckError(f"missing file: {block_sdc}")
        environment = dict(os.environ)
        environment.update({
            "HANDOFF_VIEWS": "0",
            "SIGNOFF_MODE": mode,
            "SIGNOFF_CORNER": corner,
            "SIGNOFF_ROLE": CORNERS[corner],
            "FLAT_MODE": mode,
            "FLAT_CORNER": corner,
            "FLAT_TOP": self.top,
            "FLAT_BLOCK_MODULE": self.block,
            "FLAT_BLOCK_CLOCK": self.block_clock,
            "FLAT_SDC": os.path.abspath(sdc),
            "FLAT_BLOCK_SDC": block_sdc,
        })
        return environment


# Sessions

RUNNING = set()


def stop_sessions(*_):
    for process in list(RUNNING):
        process.kill()
    raise SystemExit("stopped")


def run_session(command, environment, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   cwd=os.path.dirname(log))
        RUNNING.add(process)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        RUNNING.discard(process)
    return code, time.time() - start


def result_lines(log, prefix):
    """The session's result block, or an error text where the block is missing or incomplete."""
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    try:
        begin = lines.index(f"{prefix} BEGIN")
        end = lines.index(f"{prefix} END", begin)
    except ValueError:
        tail = " | ".join(lines[-3:])
        return None, f"no complete result block in {log} (last lines: {tail})"
    return lines[begin + 1:end], ""


def number(text):
    return None if text == "none" else float(text)


def run_all(sessions, jobs, timeout, sta, script, prefix, parse):
    """Run (label, environment, folder) sessions in parallel; parse gets (label, lines) and returns a result."""
    results = {}

    def one(session):
        label, environment, folder = session
        os.makedirs(folder, exist_ok=True)
        environment = dict(environment, FLAT_REPORT_DIR=folder)
        log = os.path.join(folder, "session.log")
        code, seconds = run_session(sta + ["-no_splash", "-threads", "1", "-exit", script], environment, log, timeout)
        failures = []
        parsed = {}
        if code is None:
            failures.append(f"timed out after {timeout} s ({log})")
        else:
            lines, error = result_lines(log, prefix)
            if lines is None:
                failures.append(f"session ended with exit {code} and {error}")
            else:
                parsed, failures = parse(label, lines)
                if code != 0 and not failures:
                    failures.append(f"session ended with exit {code} ({log})")
        return label, parsed, failures, seconds, log

    signal.signal(signal.SIGTERM, stop_sessions)
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            for label, parsed, failures, seconds, log in pool.map(one, sessions):
                results[label] = (parsed, failures, seconds, log)
    except KeyboardInterrupt:
        stop_sessions()
    return results


# Flat timing results

def parse_flat(label, lines, prefix="FLAT"):
    parsed = {"paths": [], "unlinked": [], "sdc": [], "drivers": [], "check_setup": [], "blocks": [], "seconds": {},
              "references": []}
    failures = []
    shapes = {"session": 5, "seconds": 3, "cells": 2, "block": 3, "unlinked": 2, "error": 3, "sdc_message": 2,
              "annotation": 3, "unannotated_driver": 2, "check_setup": 2, "check_setup_lines": 2, "slack": 5,
              "internal": 4, "path": 6, "port": 6, "reference": 7}
    for line in lines:
        fields = line.split("\t")
        kind = fields[1] if len(fields) > 1 and fields[0] == prefix else ""
        if shapes.get(kind) != len(fields) - 1:
            failures.append(f"unrecognised result line: {line}")
            continue
        values = fields[2:]
        try:
            if kind == "seconds":
                parsed["seconds"][values[0]] = float(values[1])
            elif kind == "cells":
                parsed["cells"] = int(values[0])
            elif kind == "block":
                parsed["blocks"].append((values[0], int(values[1])))
            elif kind == "unlinked":
                parsed["unlinked"].append(values[0])
            elif kind == "error":
                failures.append(f"{values[0]}: {values[1]}")
            elif kind == "sdc_message":
                parsed["sdc"].append(values[0])
            elif kind == "annotation":
                parsed["annotation"] = (int(values[0]), int(values[1]))
            elif kind == "unannotated_driver":
                parsed["drivers"].append(values[0])
            elif kind == "check_setup":
                parsed["check_setup"].append(values[0])
            elif kind == "check_setup_lines":
                parsed["check_setup_lines"] = int(values[0])
            elif kind == "slack":
                parsed[values[0]] = (number(values[1]), number(values[2]), int(values[3]))
            elif kind == "internal":
                parsed["internal_" + values[0]] = (number(values[1]), int(values[2]))
            elif kind == "port":
                parsed[f"port_{values[0]}_{values[1]}"] = (number(values[2]), int(values[3]), number(values[4]))
            elif kind == "reference":
                parsed["references"].append((values[0], values[1], float(values[2]), values[3], float(values[4]),
                                             float(values[5])))
            elif kind == "path":
                parsed["paths"].append((values[0], values[1], number(values[2]), values[3], values[4]))
            elif kind == "session":
                parsed["session"] = values
        except (ValueError, IndexError):
            failures.append(f"unrecognised result line: {line}")
    return parsed, failures


def input_faults(parsed):
    return [f"unlinked cell: {line}" for line in parsed.get("unlinked", [])] + \
        [f"SDC: {line}" for line in parsed.get("sdc", [])]


def judge_flat(parsed, failures, hierarchical):
    if failures:
        return input_faults(parsed) + failures
    failures = input_faults(parsed)
    for key in ("cells", "annotation", "check_setup_lines", "setup", "hold", "internal_setup", "internal_hold"):
        if key not in parsed:
            failures.append(f"no {key} result")
    if failures:
        return failures
    unannotated, partial = parsed["annotation"]
    if unannotated or partial:
        example = f", such as {parsed['drivers'][0]}" if parsed["drivers"] else ""
        failures.append(f"{unannotated} unannotated and {partial} partially unannotated nets{example}")
    if parsed["check_setup_lines"]:
        failures.append(f"check_setup: {parsed['check_setup'][0]} ({parsed['check_setup_lines']} lines)")
    for kind in ("setup", "hold"):
        worst, violators = parsed["internal_" + kind]
        if worst is None or worst > NO_PATH:
            failures.append(f"no constrained register-to-register {kind} path")
        elif worst < 0:
            failures.append(f"register-to-register {kind} slack {worst:.3f} ps, {violators} violating endpoints")
    # Port paths, each against the register nearest the mean clock arrival at the level's own registers
    for kind in ("setup", "hold"):
        for direction in ("input", "output"):
            key = f"port_{kind}_{direction}"
            if key not in parsed:
                failures.append(f"no {direction}-port {kind} result")
                continue
            worst, violators, _ = parsed[key]
            if worst is None:
                failures.append(f"no constrained {direction}-port {kind} path")
            elif worst < 0:
                failures.append(f"{direction}-port {kind} slack {worst:.3f} ps against the level's own reference, "
                                f"{violators} violating endpoints")
    if hierarchical:
        for kind in ("boundary_setup", "boundary_hold"):
            for direction in ("top_to_block", "block_to_top"):
                found = [path for path in parsed["paths"] if path[0] == kind and path[1] == direction]
                if not found or found[0][2] is None:
                    failures.append(f"no {kind.split('_')[1]} path {direction.replace('_', ' ')}")
    return failures


def port_worst(parsed, kind):
    values = [parsed[key][0] for key in (f"port_{kind}_input", f"port_{kind}_output")
              if key in parsed and parsed[key][0] is not None]
    return min(values) if values else None


def slack_cell(value):
    return "-" if value is None else f"{value:.1f}"


def write_flat_table(path, design, results, estimate, elapsed):
    lines = []
    scope = f"{design.top} with {len(design.blocks)} instances of {design.block} linked from their own netlist" \
        if design.block else design.top
    if estimate:
        lines.append("ESTIMATE: the top's own nets have no parasitics. This is NOT a flat timing result.")
    lines.append(f"Flat timing of {scope}; slack in ps")
    lines.append("")
    header = ("mode", "corner", "setup WNS", "setup TNS", "setup ends", "hold WNS", "hold TNS", "hold ends",
              "reg-reg setup", "reg-reg hold", "port setup", "port hold", "cells",
              "seconds", "result")
    rows = [header]
    order = sorted(results, key=lambda label: (MODES.index(label[0]) if label[0] in MODES else len(MODES),
                                               list(CORNERS).index(label[1])))
    for mode, corner in order:
        parsed, failures, seconds, _ = results[(mode, corner)]
        setup = parsed.get("setup", (None, None, 0))
        hold = parsed.get("hold", (None, None, 0))
        rows.append((mode, corner, slack_cell(setup[0]), slack_cell(setup[1]), str(setup[2]), slack_cell(hold[0]),
                     slack_cell(hold[1]), str(hold[2]),
                     slack_cell(parsed.get("internal_setup", (None, 0))[0]),
                     slack_cell(parsed.get("internal_hold", (None, 0))[0]),
                     slack_cell(port_worst(parsed, "setup")), slack_cell(port_worst(parsed, "hold")),
                     str(parsed.get("cells", "-")), f"{seconds:.0f}",
                     "FAIL" if failures else ("estimate" if estimate else "pass")))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    for mode, corner in order:
        parsed, failures, seconds, log = results[(mode, corner)]
        lines.append("")
        lines.append(f"{mode} {corner} ({log})")
        for name, count in parsed.get("blocks", []):
            lines.append(f"  block {name}: {count} cells")
        for clock, sdc_pin, sdc_arrival, own_pin, own_arrival, own_mean in parsed.get("references", []):
            lines.append(f"  reference {clock}: the SDC's {sdc_pin} at {sdc_arrival:.1f}; the level's own mean "
                         f"{own_mean:.1f}, nearest {own_pin} at {own_arrival:.1f}")
        for kind in ("setup", "hold"):
            for direction in ("input", "output"):
                worst, violators, as_read = parsed.get(f"port_{kind}_{direction}", (None, 0, None))
                lines.append(f"  {direction}-port {kind}: {slack_cell(worst)} against the level's own reference "
                             f"({slack_cell(as_read)} as the SDC reads flat), {violators} violating endpoints")
        for kind, label, slack, start, end in parsed.get("paths", []):
            name = kind.replace("boundary_", "") + " " + label.replace("_", " ") if kind.startswith("boundary") \
                else f"{kind} {label}"
            lines.append(f"  {name:<22} {slack_cell(slack):>8}  {start} -> {end}")
    failures_all = [(mode, corner, failure) for mode, corner in order for failure in results[(mode, corner)][1]]
    lines.append("")
    for mode, corner, failure in failures_all:
        lines.append(f"FAIL  {mode} {corner}: {failure}")
    if failures_all:
        verdict = f"FLAT TIMING FAIL ({len(failures_all)} failed, {elapsed:.0f} s)"
    elif estimate:
        verdict = f"FLAT TIMING ESTIMATE, NOT A FLAT TIMING RESULT ({elapsed:.0f} s)"
    else:
        verdict = f"FLAT TIMING PASS ({elapsed:.0f} s)"
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(text, end="")
    return failures_all


def common_arguments(parser, out):
    parser.add_argument("--top-netlist", default="", help="netlist of the top level")
    parser.add_argument("--top-module", default="", help="module of the top level (default: the netlist's last)")
    parser.add_argument("--block-netlist", default="", help="netlist of the hardened block that the top instances")
    parser.add_argument("--top-spef", default="", help="the top's SPEF, one file or a pattern with {corner}")
    parser.add_argument("--block-spef", default="",
                        help="the block's SPEF, one file or a pattern with {corner} and optionally {instance}")
    parser.add_argument("--block-clock", default="clk", help="clock pin of the hardened block")
    parser.add_argument("--platform", default=os.path.join(ROOT, "build", "platform", "asap7"),
                        help="the pruned platform, with lib/NLDM and lef")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", default=out, help="result table")
    parser.add_argument("--work", default="", help="folder for the sessions (default: beside the table)")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once, each on one thread")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--sta", default="sta", help="static timing analyser command")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common_arguments(parser, os.path.join("build", "checks", "flat_timing.txt"))
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT, "constraints"),
                        help="folder of the SDC files, one for each level and mode (LEVEL_MODE.sdc)")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--paths", type=int, default=5, help="worst paths listed of each kind")
    parser.add_argument("--estimate-top", action="store_true",
                        help="development only: the top's nets without parasitics; never a flat timing result")
    args = parser.parse_args()
    start = time.time()
    work = os.path.abspath(args.work or os.path.splitext(args.out)[0])

    try:
        os.makedirs(work, exist_ok=True)
        if not args.top_netlist:
            raise CheckError("no --top-netlist given")
        design = Design(args, work)
        if not args.estimate_top and not args.top_spef:
            raise CheckError("no --top-spef given")
        if design.blocks and not args.block_spef:
            raise CheckError("no --block-spef given")
        sessions = []
        for mode in args.modes:
            for corner in args.corners:
                environment = design.environment(mode, corner, os.path.join(args.sdc_dir, f"{design.top}_{mode}.sdc"))
                environment.update({
                    "FLAT_LIBERTY": " ".join(design.liberty(corner)),
                    "FLAT_NETLISTS": " ".join([design.stub] + design.netlists),
                    "FLAT_SPEF": " ".join(design.parasitics(corner, args.top_spef, args.block_spef, args.estimate_top)),
                    "FLAT_ESTIMATE": "1" if args.estimate_top else "0",
                    "FLAT_PATH_COUNT": str(args.paths),
                })
                sessions.append(((mode, corner), environment, os.path.join(work, f"{mode}_{corner}")))
        if design.physical:
            print(f"physical-only cells linked as empty modules: {', '.join(sorted(design.physical))}")
        results = run_all(sessions, args.jobs, args.timeout, args.sta.split(), os.path.join(HERE, "flat_timing.tcl"),
                          "FLAT", parse_flat)
        results = {label: (parsed, judge_flat(parsed, failures, bool(design.blocks)), seconds, log)
                   for label, (parsed, failures, seconds, log) in results.items()}
    except (CheckError, OSError) as error:
        print(f"FAIL  {error}")
        print(f"FLAT TIMING FAIL ({time.time() - start:.0f} s)")
        return 1

    failures = write_flat_table(args.out, design, results, args.estimate_top, time.time() - start)
    if failures:
        return 1
    # An estimate never passes, so that no make target or landing check can take it for a flat result.
    return 3 if args.estimate_top else 0


if __name__ == "__main__":
    sys.exit(main())
