#!/usr/bin/env python3
"""Copy a placed netlist with one deliberate scan or reset fault, to see the project's checks fail."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_flush import Level, read_netlist  # noqa: E402

STATEMENT = re.compile(r"^ (SDF\w+)\s+(\S+)\s*\((.*?)\);", flags=re.S | re.M)


def pin_text(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if not match:
        raise SystemExit(f"no pin {pin} in {statement[:80]}")
    return match


def replace_pin(statement, pin, value):
    match = pin_text(statement, pin)
    return statement[:match.start(1)] + value + statement[match.end(1):]


def flop_statements(text):
    return list(STATEMENT.finditer(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--swap-scan-inputs", nargs=2, type=int, metavar=("FIRST", "SECOND"),
                       help="swap the scan inputs of these two scan flops, counted in file order")
    fault.add_argument("--tie-scan-enable", type=int, metavar="FLOP",
                       help="tie the scan enable of this scan flop low")
    fault.add_argument("--hold-output", metavar="PORT",
                       help="make the flop behind this output keep its own value instead of resetting")
    parser.add_argument("--top", help="module of the netlist, for --hold-output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    flops = flop_statements(text)
    edits = []

    if args.swap_scan_inputs:
        first, second = (flops[index] for index in args.swap_scan_inputs)
        first_in = pin_text(first.group(0), "SI").group(1)
        second_in = pin_text(second.group(0), "SI").group(1)
        edits.append((first, replace_pin(first.group(0), "SI", second_in)))
        edits.append((second, replace_pin(second.group(0), "SI", first_in)))
        print(f"swapped the scan inputs of {first.group(2)} ({first_in}) and {second.group(2)} ({second_in})")

    elif args.tie_scan_enable is not None:
        flop = flops[args.tie_scan_enable]
        edits.append((flop, replace_pin(flop.group(0), "SE", "1'b0")))
        print(f"tied the scan enable of {flop.group(2)} low")

    else:
        # Walk back from the port through buffers and inverters to the flop that drives it
        level = Level(read_netlist(args.netlist)[args.top])
        drivers = {}
        for master, name, pins in level.module.instances:
            for pin in ("Y", "QN", "Q"):
                if pins.get(pin):
                    drivers[level.net(pins[pin][0])] = (master, name)
        net = level.net(args.hold_output)
        while True:
            master, name = drivers[net]
            if master.startswith("SDF"):
                break
            net = level.pin_net(name, "A")
        escaped = "\\" + name
        flop = next(match for match in flops if match.group(2) in (name, escaped))
        output = pin_text(flop.group(0), "QN").group(1)
        edits.append((flop, replace_pin(flop.group(0), "D", output)))
        print(f"{flop.group(2)} drives {args.hold_output}; its data input now comes from its own output {output}")

    for match, statement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + statement + text[match.end():]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
