#!/usr/bin/env python3
"""Write the scan chains of a final netlist as the hand-off's scan description."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_flush import Level, is_flop, next_loads, read_netlist  # noqa: E402

BUFFERS = ("BUF", "HB", "INV", "CKINV")


class TraceError(Exception):
    pass


def drivers(level):
    """Net to (master, instance, input pin to follow) for the cells that a clock passes."""
    found = {}
    for master, name, pins in level.module.instances:
        if master.startswith(BUFFERS) and "Y" in pins:
            found[level.net(pins["Y"][0])] = (master, name, "A")
        elif master.startswith("ICG") and "GCLK" in pins:
            found[level.net(pins["GCLK"][0])] = (master, name, "CLK")
    return found


def clock_port(level, driver_of, net, ports):
    """The level's input port that a clock net comes from, through buffers and clock gates."""
    for _ in range(10000):
        if net in ports:
            return ports[net]
        if net not in driver_of:
            raise TraceError(f"clock net {net} has no port upstream")
        master, name, pin = driver_of[net]
        net = level.pin_net(name, pin)
    raise TraceError(f"clock net {net} loops")


def trace(level, blocks):
    """Each chain of the level, with its flops in shift order and the block chains it passes."""
    module = level.module
    port_net = {}
    ports = {}
    for port in module.ports:
        for bit in module.bits(port):
            port_net.setdefault(level.net(bit), []).append(bit)
            if module.direction[port] == "input":
                ports[level.net(bit)] = bit
    driver_of = drivers(level)
    block_chains = {master: block["chains"] for master, block in blocks.items()}
    masters = {name: master for master, name, _ in module.instances}
    chains = []
    seen = set()
    for index in range(len(module.bits("scan_in"))):
        net = level.net(f"scan_in[{index}]")
        flops = []
        inversions = 0
        end = None
        while end is None:
            found = next_loads(level, net, port_net, block_chains)
            if len(found) != 1:
                raise TraceError(f"chain {index} meets {len(found)} chain loads after net {net}")
            kind, master, name, bit, through = found[0]
            inversions += through
            if kind == "port":
                end = name
            elif kind == "flop":
                if name in seen:
                    raise TraceError(f"chain {index} meets {name} a second time")
                seen.add(name)
                clock = clock_port(level, driver_of, level.pin_net(name, "CLK"), ports)
                flops.append((name, clock, inversions % 2))
                output = "QN" if "QN" in level.pins[name] else "Q"
                inversions += output == "QN"
                net = level.pin_net(name, output)
            else:
                inner = block_chains[master][bit]
                clock = clock_port(level, driver_of, level.pin_net(name, "clk"), ports)
                for flop, inner_clock, parity in inner["flops"]:
                    flops.append((f"{name}/{flop}", clock, (inversions + parity) % 2))
                inversions += inner["inversions"]
                net = level.pin_net(name, "scan_out", bit)
            if net is None:
                raise TraceError(f"chain {index} ends at an unconnected output of {name}")
        if end != f"scan_out[{index}]":
            raise TraceError(f"chain {index} ends at {end}")
        clocks = sorted({clock for _, clock, _ in flops})
        if len(clocks) != 1:
            raise TraceError(f"chain {index} mixes the clocks {' '.join(clocks)}")
        chains.append({"index": index, "flops": flops, "clock": clocks[0], "inversions": inversions % 2})
    flops = [name for master, name, _ in module.instances if is_flop(master)]
    others = [name for master, name, _ in module.instances
              if master.startswith(("DFF", "DHL", "DLL")) and not is_flop(master)]
    missing = [name for name in flops if name not in seen]
    if missing:
        raise TraceError(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    return chains, others, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block in the level")
    parser.add_argument("--hold", action="append", default=[],
                        help="a shift condition, PORT=VALUE, as the tester holds it")
    parser.add_argument("--shift-period", required=True, help="shift clock period in ns")
    parser.add_argument("--run", required=True, help="the layout run of the netlists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        blocks = {}
        for path in args.block:
            for name, module in read_netlist(path).items():
                chains, others, _ = trace(Level(module), {})
                blocks[name] = {"chains": chains, "others": others, "file": os.path.basename(path)}
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise TraceError(f"{args.netlist} has no module {args.top}")
        chains, others, masters = trace(Level(modules[args.top]), blocks)
    except (TraceError, KeyError, IndexError, ValueError, OSError) as error:
        sys.exit(f"scan_description: {error}")

    files = [os.path.basename(args.netlist)] + [block["file"] for block in blocks.values()]
    lines = [
        f"# Scan chains of {args.top}, traced from {' and '.join(files)} ({args.run})",
        "#",
        "# Shift mode:",
    ]
    lines += [f"#   {hold.replace('=', ' = ')}" for hold in args.hold]
    lines += [
        f"#   every chain's clock pulsed with a period of {args.shift_period} ns or more",
        "#",
        "# Each chain lists its flops from scan_in to scan_out, so the first flop listed takes scan_in",
        "# on the first shift edge. The scan flops have only an inverted output, so 'inverted' marks",
        "# a flop that stores the complement of the bit that entered at scan_in, and a chain's",
        "# polarity says whether scan_out gives the bits back inverted.",
        "",
        "chain  scan_in       scan_out       clock  length  polarity",
    ]
    for chain in chains:
        index = chain["index"]
        polarity = "inverted" if chain["inversions"] else "true"
        lines.append(f"{index:<6} {f'scan_in[{index}]':<13} {f'scan_out[{index}]':<14} {chain['clock']:<6} "
                     f"{len(chain['flops']):<7} {polarity}")
    lines.append(f"total  {sum(len(chain['flops']) for chain in chains)} flops")
    off_chain = list(others) + [f"{name}/{flop}" for name, master in sorted(masters.items()) if master in blocks
                                for flop in blocks[master]["others"]]
    lines.append("")
    lines.append(f"# Flops on no chain: {len(off_chain)}")
    lines += [f"#   {name}" for name in off_chain]
    for chain in chains:
        lines.append("")
        lines.append(f"chain {chain['index']} clock {chain['clock']} length {len(chain['flops'])}")
        for position, (name, _, parity) in enumerate(chain["flops"], 1):
            lines.append(f"  {position:<6} {name}{'  inverted' if parity else ''}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_description: {args.top}: {len(chains)} chains, lengths "
          f"{' '.join(str(len(chain['flops'])) for chain in chains)}, {len(off_chain)} flops on no chain")


if __name__ == "__main__":
    main()
