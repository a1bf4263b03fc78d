#!/usr/bin/env python3
"""Turn a mode's constraints, as the layout tool wrote them, into the self-contained hand-off SDC."""

import argparse
import re
import sys

# Every statement of the hand-off file must be one of these plain SDC commands.
SDC_COMMANDS = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
    "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing",
}

OUTSIDE_FILES = re.compile(r"\bsource\b|\binfo script\b|/opt/|/work/|/var/|\.tcl\b")


def statements(lines):
    """Logical statements, each with its continuation lines joined."""
    current = ""
    for line in lines:
        if not current and (not line.strip() or line.startswith("#")):
            continue
        current += line.rstrip("\n")
        if current.endswith("\\"):
            current = current[:-1] + "\n"
            continue
        yield current
        current = ""
    if current:
        yield current


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="the SDC that write_sdc gave")
    parser.add_argument("--arrivals", required=True,
                        help="lines 'clock pin corner early late mean sign-off's-pin its-early its-late' "
                             "for each reference register, in ps")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="the mode's constraints in the repository")
    parser.add_argument("--run", required=True, help="the layout run that the final database comes from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.raw) as handle:
        raw = handle.readlines()

    # Statements, with the library of each driving cell left to the timer
    # write_sdc names the slow corner's library, which a session at another corner does not hold.
    body = []
    seen_derates = set()
    for statement in statements(raw):
        command = statement.split(None, 1)[0]
        if command not in SDC_COMMANDS:
            sys.exit(f"handoff_sdc: {args.raw}: '{command}' is not a plain SDC command")
        if OUTSIDE_FILES.search(statement):
            sys.exit(f"handoff_sdc: {args.raw}: a statement names a file or script: {statement[:120]}")
        if command == "set_driving_cell":
            statement = re.sub(r" -library \S+", "", statement)
        # Each corner's copy of a macro library repeats its derates.
        if command == "set_timing_derate":
            if statement in seen_derates:
                continue
            seen_derates.add(statement)
        body.append(statement.replace("\n", " \\\n"))

    clocks = [re.search(r"-name (\S+)", line).group(1) for line in body if line.startswith("create_clock")]
    if not clocks:
        sys.exit(f"handoff_sdc: {args.raw} creates no clock")

    # Reference registers of the port budgets
    references = {}
    with open(args.arrivals) as handle:
        for line in handle:
            clock, pin, corner, early, late, mean, target, target_early, target_late = line.split()
            references.setdefault((clock, pin), []).append(
                (corner, float(early), float(late), float(mean), target, float(target_early), float(target_late)))
    used = set(re.findall(r"-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^}]+)\}\]",
                          "\n".join(body)))
    missing = used - set(references)
    if missing:
        sys.exit(f"handoff_sdc: no arrival for the reference {sorted(missing)[0]}")

    header = [
        f"# {args.level}, mode {args.mode}, for chip integration",
        f"# Written by make handoff from the final database of {args.run}, with {args.source}",
        "# read on its extracted parasitics at SS, TT and FF, clocks propagated. Times in ps, loads in fF.",
        "#",
        "# Each port budget counts from the clock pin of one register. Sign-off counts at each corner",
        "# from the register whose arrival, midway between early and late, is nearest the mean over the",
        "# level's registers. The register below is the one whose early and late arrivals come nearest",
        "# those of sign-off's register at all three corners.",
    ]
    for (clock, pin), rows in sorted(references.items()):
        if (clock, pin) not in used:
            continue
        header.append(f"#   {clock}: {pin}")
        for corner, early, late, mean, target, target_early, target_late in rows:
            header.append(f"#     {corner}: early {early:.1f}, late {late:.1f}; sign-off's {target}: "
                          f"early {target_early:.1f}, late {target_late:.1f}; mean {mean:.1f}")
    if any(line.startswith(("set_max_delay", "set_false_path")) for line in body):
        header += [
            "#",
            "# The bounds between clk and pclk and the hold exclusions cover the APB handshake and the raw",
            "# resets. Their reasons are given in the integration notes, section on clock-domain crossings.",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header) + "\n\n" + "\n".join(body) + "\n")
    print(f"handoff_sdc: wrote {args.out}, {len(body)} statements, clocks {' '.join(clocks)}")


if __name__ == "__main__":
    main()
