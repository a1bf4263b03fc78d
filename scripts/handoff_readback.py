#!/usr/bin/env python3
"""Read the hand-off views back in fresh timing sessions and hold their slack to sign-off's figures."""

import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import (CELL_FLAVOUR, FLAVOURS, CheckError, Netlist, liberty_files,  # noqa: E402
                         result_lines, run_session)
from scan_flush import read_netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
LEVELS = ("ce_slice", "ce_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SETUP_ITEMS = ("setup", "recovery", "output_setup")
HOLD_ITEMS = ("hold", "removal", "output_hold")


def signoff_slack(report, mode, corner):
    """Sign-off's worst setup and hold slack in ps, over the checks that the timer's worst slack covers."""
    worst = {"setup": None, "hold": None}
    for item in report["checks"]["slack"]["items"]:
        kind, item_mode, item_corner = item["name"].split("/")
        if (item_mode, item_corner) != (mode, corner):
            continue
        side = "setup" if kind in SETUP_ITEMS else "hold" if kind in HOLD_ITEMS else None
        if side is None:
            continue
        value = float(item["text"].split()[0]) * 1000
        worst[side] = value if worst[side] is None else min(worst[side], value)
    for side, value in worst.items():
        if value is None:
            raise CheckError(f"sign-off's report has no {side} slack for {mode} {corner}")
    return worst


def level_liberty(level, folder, platform, corner, work):
    """The kit's Liberty for the netlist's cells and macros, and the hand-off's own for a hardened block."""
    netlist = Netlist(os.path.join(folder, level, f"{level}.v"))
    masters = netlist.masters() - set(netlist.modules)
    flavours = {FLAVOURS[CELL_FLAVOUR.search(cell).group(1)] for cell in masters if CELL_FLAVOUR.search(cell)}
    others = {cell for cell in masters if not CELL_FLAVOUR.search(cell)}
    macros = {cell for cell in others if os.path.isfile(os.path.join(platform, "lib", "NLDM", f"{cell}.lib"))}
    blocks = []
    for cell in sorted(others - macros):
        view = os.path.join(folder, cell, f"{cell}_{corner}.lib")
        if not os.path.isfile(view):
            raise CheckError(f"no Liberty view of {cell} at {corner} in {folder}")
        blocks.append(view)
    return liberty_files(platform, corner, flavours, macros, work) + blocks


def lef_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, flags=re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        ports[name] = direction.group(1).lower() if direction else "none"
    return ports


def liberty_ports(path):
    """Bit names and directions of the cell's pins; supply pins as inout."""
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for name, direction in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, flags=re.M):
        ports[name] = direction
    for name in re.findall(r'^\s*pg_pin\("([^"]+)"\)', text, flags=re.M):
        ports[name] = "inout"
    return ports


def netlist_ports(path, top):
    modules = read_netlist(path)
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    module = modules[top]
    return {bit: module.direction[port] for port in module.ports for bit in module.bits(port)}


def port_faults(level, folder):
    """Ports whose name or direction differs between the level's LEF, Liberty views and netlist."""
    views = {f"{level}.lef": lef_ports(os.path.join(folder, level, f"{level}.lef"))}
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        views[name] = liberty_ports(os.path.join(folder, level, name))
    netlist = netlist_ports(os.path.join(folder, level, f"{level}.v"), level)
    supplies = {name for name, direction in views[f"{level}.lef"].items() if direction == "inout"}
    faults = []
    for name, ports in views.items():
        signals = {port: direction for port, direction in ports.items() if port not in supplies}
        if not signals:
            faults.append(f"{level}: {name} has no signal pin")
        for port in sorted(set(signals) ^ set(netlist))[:5]:
            where = name if port in signals else f"{level}.v"
            faults.append(f"{level}: port {port} is in {where} alone, of {name} and {level}.v")
        for port in sorted(set(signals) & set(netlist)):
            if signals[port] != netlist[port]:
                faults.append(f"{level}: port {port} is {signals[port]} in {name} and {netlist[port]} in {level}.v")
                break
        missing = supplies - set(ports)
        if missing:
            faults.append(f"{level}: {name} lacks the supply pins {' '.join(sorted(missing))}")
    return faults, len(netlist)


def parse(lines):
    parsed = {"unlinked": [], "sdc": [], "spef": [], "check_setup": [], "slack": {}, "errors": []}
    for line in lines:
        fields = line.split("\t")[1:]
        kind = fields[0] if fields else ""
        if kind == "error":
            parsed["errors"].append(f"{fields[1]}: {fields[2]}")
        elif kind == "unlinked":
            parsed["unlinked"].append(fields[1])
        elif kind == "sdc_message":
            parsed["sdc"].append(fields[1])
        elif kind == "spef_message":
            parsed["spef"].append(fields[1])
        elif kind == "unannotated_driver":
            parsed.setdefault("drivers", []).append(fields[1])
        elif kind == "check_setup":
            parsed["check_setup"].append(fields[1])
        elif kind == "annotation":
            parsed["annotation"] = (int(fields[1]), int(fields[2]))
        elif kind == "slack":
            parsed["slack"][fields[1]] = (float(fields[2]), fields[3])
        elif kind in ("cells", "clocks", "check_setup_lines"):
            parsed[kind] = fields[1]
        else:
            parsed["errors"].append(f"unrecognised result line: {line}")
    return parsed


def judge(label, parsed, expected, tolerance):
    """Failure lines for one session."""
    failures = list(parsed["errors"])
    failures += [f"unlinked: {line}" for line in parsed["unlinked"]]
    failures += [f"constraint message: {line}" for line in parsed["sdc"]]
    failures += [f"parasitics message: {line}" for line in parsed["spef"]]
    failures += [f"unconstrained or unclocked: {line}" for line in parsed["check_setup"]]
    if parsed.get("annotation", (0, 0)) != (0, 0):
        failures.append("%d unannotated and %d partially unannotated drivers with loads, such as %s"
                        % (*parsed["annotation"], " ".join(parsed.get("drivers", [])[:3])))
    for side in ("setup", "hold"):
        if side not in parsed["slack"]:
            failures.append(f"no {side} slack")
            continue
        slack, ends = parsed["slack"][side]
        difference = slack - expected[side]
        if abs(difference) > tolerance:
            failures.append(f"{side} slack {slack:.1f} ps against sign-off's {expected[side]:.1f} ps "
                            f"({difference:+.1f} ps, tolerance {tolerance:g}), {ends}")
    return [f"{label}: {failure}" for failure in failures]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the hand-off folder, one subfolder a level")
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for the cells' Liberty")
    parser.add_argument("--signoff", required=True, help="the folder with each level's sign-off report.json")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off run folder of a level, where it is not the level's own name (repeat)")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--sdc", help="read this SDC in place of the hand-off's own (one level and mode)")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and the summary")
    args = parser.parse_args()
    if args.sdc and (len(args.levels) != 1 or len(args.modes) != 1):
        sys.exit("handoff_readback: --sdc needs exactly one level and one mode")
    runs = {level: level for level in LEVELS}
    for item in args.run:
        level, _, name = item.partition("=")
        if level not in runs or not name:
            sys.exit(f"handoff_readback: --run {item} is not LEVEL=NAME with a level of {', '.join(LEVELS)}")
        runs[level] = name

    failures = []
    rows = []
    ports = []
    try:
        # Ports of each level's abstract, timing views and netlist
        for level in args.levels:
            faults, count = port_faults(level, args.handoff)
            failures += faults
            ports.append(f"{level}: {count} signal port bits, {'the same' if not faults else 'not the same'} "
                         f"in the LEF, the Liberty at {', '.join(CORNERS)} and the netlist")
        sessions = []
        expected = {}
        for level in args.levels:
            with open(os.path.join(args.signoff, runs[level], "report.json")) as handle:
                report = json.load(handle)
            for mode in args.modes:
                sdc = args.sdc or os.path.join(args.handoff, level, f"{level}_{mode}.sdc")
                for corner in args.corners:
                    label = f"{level} {mode} {corner}"
                    folder = os.path.abspath(os.path.join(args.out, level, mode, corner))
                    os.makedirs(folder, exist_ok=True)
                    environment = dict(os.environ)
                    environment.update({
                        "READBACK_TOP": level,
                        "READBACK_LIBERTY": " ".join(os.path.abspath(path) for path in level_liberty(
                            level, args.handoff, args.platform, corner, os.path.abspath(args.out))),
                        "READBACK_NETLIST": os.path.abspath(os.path.join(args.handoff, level, f"{level}.v")),
                        "READBACK_SPEF": os.path.abspath(os.path.join(args.handoff, level, f"{level}.spef")),
                        "READBACK_SDC": os.path.abspath(sdc),
                        "READBACK_REPORT_DIR": folder,
                    })
                    for name in ("READBACK_NETLIST", "READBACK_SPEF", "READBACK_SDC"):
                        if not os.path.isfile(environment[name]):
                            raise CheckError(f"missing file: {environment[name]}")
                    expected[label] = signoff_slack(report, mode, corner)
                    sessions.append((label, environment, folder))
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        print("READBACK FAIL")
        return 1

    # Sessions, at most jobs at a time
    def one(session):
        label, environment, folder = session
        log = os.path.join(folder, "session.log")
        command = [args.sta, "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "handoff_readback.tcl")]
        code, seconds = run_session(command, environment, log, args.timeout)
        if code is None:
            return label, None, [f"{label}: timed out after {args.timeout} s ({log})"], seconds
        lines, error = result_lines(log, "READBACK")
        if lines is None:
            return label, None, [f"{label}: session ended with exit {code} and {error}"], seconds
        parsed = parse(lines)
        found = judge(label, parsed, expected[label], args.tolerance_ps)
        if code != 0 and not found:
            found.append(f"{label}: session ended with exit {code} ({log})")
        return label, parsed, found, seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for label, parsed, found, seconds in pool.map(one, sessions):
            failures += found
            if parsed is None:
                rows.append((label, None, None, expected[label], seconds, "FAIL"))
            else:
                setup = parsed["slack"].get("setup", (None, ""))[0]
                hold = parsed["slack"].get("hold", (None, ""))[0]
                rows.append((label, setup, hold, expected[label], seconds, "FAIL" if found else "pass"))

    # Summary
    def cell(value):
        return "-" if value is None else f"{value:.1f}"

    lines = [f"Read-back of {os.path.abspath(args.handoff)} against sign-off's reports in "
             f"{os.path.abspath(args.signoff)} ({', '.join(runs[level] for level in args.levels)}), "
             f"tolerance {args.tolerance_ps:g} ps",
             "",
             f"{'level mode corner':<22} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9} {'seconds':>8}  result"]
    for label, setup, hold, signoff, seconds, verdict in rows:
        lines.append(f"{label:<22} {cell(setup):>8} {cell(signoff['setup']):>9} {cell(hold):>8} "
                     f"{cell(signoff['hold']):>9} {seconds:>8.0f}  {verdict}")
    lines.append("")
    lines += ports
    lines.append("")
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append("READBACK " + ("PASS" if not failures else f"FAIL ({len(failures)} failed)"))
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "readback.txt"), "w") as handle:
        handle.write(text + "\n")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
