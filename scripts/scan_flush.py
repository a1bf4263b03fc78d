#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a placed netlist in the simulator."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
FLAVORS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
CLOCKS = ("clk", "pclk")
WINDOW = 256

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


# Netlist reading

def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    width, _, value = token.partition("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return ["1'b1" if number >> bit & 1 else "1'b0" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(items, position, module):
    token = items[position]
    if token == "{":
        bits = []
        position += 1
        while items[position] != "}":
            part, position = parse_expression(items, position, module)
            bits += part
            if items[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = token[1:] if token.startswith("\\") else token
    if items[position + 1] == "[":
        high = int(items[position + 2])
        if items[position + 3] == ":":
            low = int(items[position + 4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{name}[{high}]"], position + 4
    return module.bits(name), position + 1


def read_netlist(path):
    with open(path) as handle:
        items = tokens(handle.read())
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        position = items.index(";", position) + 1
        while items[position] != "endmodule":
            end = items.index(";", position)
            statement = items[position:end + 1]
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                names = statement[1:-1]
                if names[0] == "[":
                    module_range = (int(names[1]), int(names[3]))
                    names = names[5:]
                else:
                    module_range = None
                for name in names:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if module_range:
                        module.ranges[name] = module_range
                    if keyword != "wire":
                        module.ports.append(name)
                        module.direction[name] = keyword
            elif keyword == "assign":
                equal = statement.index("=")
                left, _ = parse_expression(statement, 1, module)
                right, _ = parse_expression(statement, equal + 1, module)
                module.assigns.append((left, right))
            else:
                master = keyword
                name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        if statement[index + 3] == ")":
                            pins[pin] = []
                            index += 4
                        else:
                            bits, index = parse_expression(statement, index + 3, module)
                            pins[pin] = bits
                            index += 1
                    else:
                        index += 1
                module.instances.append((master, name, pins))
            position = end + 1
        modules[module.name] = module
        position += 1
    return modules


# Chain tracing

def is_flop(master):
    return master.startswith("SDF")


def passes(master):
    # Timing repair also uses the clock inverters (CKINVDC) on data nets, chains among them.
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


class Level:
    """Connectivity of one module, with each assign folded so that a net has one name."""

    def __init__(self, module):
        self.module = module
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.assigns:
            for a, b in zip(left, right):
                parent[find(a)] = find(b)
        self.find = find
        self.loads = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    self.loads.setdefault(find(net), []).append((master, name, pin, len(bits) - 1 - offset))
        self.pins = {name: pins for _, name, pins in module.instances}

    def net(self, bit):
        return self.find(bit)

    def pin_net(self, instance, pin, index=0):
        bits = self.pins[instance].get(pin, [])
        if not bits:
            return None
        return self.find(bits[len(bits) - 1 - index])


def next_loads(level, net, port_net, block_chains):
    """Scan inputs, block chains and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        found += [("port", None, bit, None, inversions) for bit in port_net.get(current, [])
                  if bit.startswith("scan_out[")]
        for master, name, pin, bit in level.loads.get(current, []):
            if is_flop(master) and pin == "SI":
                found.append(("flop", master, name, bit, inversions))
            elif master in block_chains and pin == "scan_in":
                found.append(("block", master, name, bit, inversions))
            elif passes(master) and pin == "A":
                output = level.pin_net(name, "Y")
                if output is not None:
                    pending.append((output, inversions + master.startswith(("INV", "CKINV"))))
    return found


def trace_chains(level, block_chains=None):
    """Follow each scan_in port through flops, buffers, inverters and hardened blocks."""
    block_chains = block_chains or {}
    module = level.module
    port_net = {}
    for port in module.ports:
        for bit in module.bits(port):
            port_net.setdefault(level.net(bit), []).append(bit)
    count = len(module.bits("scan_in"))
    chains = []
    seen = set()
    for index in range(count):
        net = level.net(f"scan_in[{index}]")
        length = 0
        inversions = 0
        fault = None
        end = None
        passed = []
        for _ in range(1000000):
            found = next_loads(level, net, port_net, block_chains)
            if len(found) > 1:
                fault = f"branches after net {net} into {len(found)} chain loads"
                break
            if not found:
                fault = f"stops at net {net} after {length} flops"
                break
            kind, master, name, bit, through = found[0]
            inversions += through
            if kind == "port":
                end = name
                break
            if kind == "flop":
                if name in seen:
                    fault = f"meets {name} a second time"
                    break
                seen.add(name)
                length += 1
                if "QN" in level.pins[name]:
                    inversions += 1
                    net = level.pin_net(name, "QN")
                else:
                    net = level.pin_net(name, "Q")
            else:
                inner = block_chains[master][bit]
                if inner["fault"] or inner["end"] != f"scan_out[{bit}]":
                    fault = f"passes {name} chain {bit}, which is broken"
                    break
                length += inner["length"]
                inversions += inner["inversions"]
                passed.append((name, bit))
                net = level.pin_net(name, "scan_out", bit)
            if net is None:
                fault = f"ends at an unconnected output of {name}"
                break
        if end is not None and end != f"scan_out[{index}]":
            fault = f"ends at {end}"
        chains.append({"index": index, "length": length, "inversions": inversions, "end": end, "fault": fault,
                       "blocks": passed})
    flops = [name for master, name, _ in module.instances if is_flop(master)]
    missing = [name for name in flops if name not in seen]
    return chains, flops, missing


# Cell models

def split_models(text):
    """Primitives and modules of a model file, by name."""
    blocks = {}
    for match in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b", text, flags=re.S | re.M):
        blocks.setdefault(match.group(2), (match.group(1), match.group(0)))
    return blocks


def cell_library(masters, project_models, path, models=KIT_MODELS):
    """Write the kit's models of the masters in use, with a flop delay and every flavour named."""
    blocks = {}
    for name in sorted(os.listdir(models)):
        # dff.v redefines the flops without their tables, so only the kit's own files are read.
        if not name.endswith(".v") or name == "dff.v":
            continue
        with open(os.path.join(models, name)) as handle:
            for key, value in split_models(handle.read()).items():
                blocks.setdefault(key, value)
    lines = [f"// Generated by scripts/scan_flush.py from the models in {models}", "`timescale 1ns/1ps"]
    lines += [text for kind, text in blocks.values() if kind == "primitive"]
    unknown = []
    for master in sorted(masters):
        if master in project_models:
            continue
        flavor = next((suffix for suffix in FLAVORS if master.endswith(suffix)), None)
        if flavor is None:
            unknown.append(master)
            continue
        base = master[:-len(flavor)] + FLAVORS[0]
        if base in project_models:
            ports, header = project_models[base]
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"module {master} ({header});\n"
                         f"  {base} model ({connections});\nendmodule")
            continue
        if base not in blocks:
            unknown.append(master)
            continue
        text = blocks[base][1]
        # Flop outputs change 10 ps after the clock, so that a flop behind a clock gate or a
        # buffer samples the old value of its neighbour whatever order the simulator picks.
        if re.search(r"altos_(dff|latch)", text):
            text = re.sub(r"\bbuf\s*\((Q\w*),", r"buf #0.01 (\1,", text)
        lines.append(text.replace(f"module {base}", f"module {master}", 1))
    if unknown:
        raise CheckError("no model for " + ", ".join(unknown))
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


def project_model_ports(paths):
    ports = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, flags=re.S | re.M):
            header = re.sub(r"//[^\n]*", "", match.group(2)).strip()
            names = re.findall(r"(\w+)\s*(?:,|$)", header)
            ports[match.group(1)] = (names, header)
    return ports


def masters_in_use(modules):
    return {master for module in modules.values() for master, _, _ in module.instances} - set(modules)


# Testbench

def port_declarations(module, skip=()):
    lines = []
    for port in module.ports:
        if port in skip:
            continue
        kind = "logic" if module.direction[port] == "input" else "wire"
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            lines.append(f"  {kind} [{msb}:{lsb}] {port};")
        else:
            lines.append(f"  {kind} {port};")
    return lines


def write_testbench(module, chains, cycles, seed, path):
    rng = random.Random(seed)
    count = len(chains)
    patterns = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(count)]
    inputs = [port for port in module.ports if module.direction[port] == "input"
              and port not in CLOCKS and port not in ("scan_en", "scan_in")]
    clocks = [port for port in module.ports if port in CLOCKS]
    lines = ["// Generated by scripts/scan_flush.py", "`timescale 1ns/1ps", "module scan_flush_tb;"]
    lines += port_declarations(module, skip=clocks + ["scan_en"])
    lines.append("  logic shift_clock = 0;")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{count}];")
    lines.append(f"  logic [{cycles - 1}:0] trace [{count}];")
    connections = [f".{port}({port})" for port in module.ports if port not in clocks + ["scan_en"]]
    connections += [f".{port}(shift_clock)" for port in clocks] + [".scan_en(1'b1)"]
    lines.append(f"  {module.name} dut (" + ", ".join(connections) + ");")
    lines.append("")
    lines.append("  initial begin")
    for index, bits in enumerate(patterns):
        value = int("".join(str(bit) for bit in reversed(bits)), 2)
        lines.append(f"    pattern[{index}] = {cycles}'h{value:x};")
    for port in inputs:
        lines.append(f"    {port} = '0;")
    lines.append("    scan_in = '0;")
    lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
    lines.append(f"      for (int c = 0; c < {count}; c++) begin")
    lines.append("        trace[c][t] = scan_out[c];")
    lines.append("        scan_in[c] = pattern[c][t];")
    lines.append("      end")
    lines.append("      #5 shift_clock = 1;")
    lines.append("      #5 shift_clock = 0;")
    lines.append("    end")
    lines.append(f"    for (int c = 0; c < {count}; c++) begin")
    lines.append("      $display(\"CHAIN %0d %b\", c, trace[c]);")
    lines.append("    end")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return patterns


# Judgement

def measured_delay(pattern, trace):
    """The delay and polarity at which the output repeats the pattern to the end, if any."""
    cycles = len(trace)
    for delay in range(cycles - WINDOW + 1):
        for polarity in (0, 1):
            if all(trace[t] == str(pattern[t - delay] ^ polarity) for t in range(delay, cycles)):
                return delay, polarity
    return None


def judge(chains, patterns, traces):
    failures = 0
    for chain in chains:
        index = chain["index"]
        trace = traces.get(index)
        if trace is None:
            print(f"FAIL  chain {index}: no output line from the simulator")
            failures += 1
            continue
        length = chain["length"]
        polarity = chain["inversions"] % 2
        unknown = sum(1 for value in trace[length:] if value not in "01")
        good = all(trace[t] == str(patterns[index][t - length] ^ polarity) for t in range(length, len(trace)))
        found = measured_delay(patterns[index], trace)
        seen = f"pattern after {found[0]} shifts, {'inverted' if found[1] else 'true'}" if found else \
            "pattern at no delay"
        expected = f"{length} flops, {'inverted' if polarity else 'true'}"
        ok = good and unknown == 0 and chain["fault"] is None
        label = "pass" if ok else "FAIL"
        detail = f"netlist {expected}; output shows the {seen}; {unknown} unknown after the flush"
        if chain["fault"]:
            detail += f"; trace {chain['fault']}"
        print(f"{label}  chain {index}: {detail}")
        failures += 0 if ok else 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a hardened block instanced in the level")
    parser.add_argument("--block-first", type=int, default=0,
                        help="first port of the blocks' chains, which follow in order of instance name")
    parser.add_argument("--cell-models", default=KIT_MODELS, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="the project's models of macros and cells")
    parser.add_argument("--out", required=True, help="build folder for the testbench and logs")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command, with FILES and TOP where the file list and top go")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.out, exist_ok=True)

    try:
        if not args.simulator:
            raise CheckError("no simulator command given")

        # Chains of the blocks, then of the level
        modules = {}
        block_chains = {}
        block_missing = {}
        for path in args.block:
            block_modules = read_netlist(path)
            modules.update(block_modules)
            for name, module in block_modules.items():
                chains, flops, missing = trace_chains(Level(module))
                block_chains[name] = chains
                block_missing[name] = missing
                print(f"block {name}: {len(flops)} scan flops, {len(missing)} on no chain, "
                      f"chains {' '.join(str(chain['length']) for chain in chains)}")
        level_modules = read_netlist(args.netlist)
        if args.top not in level_modules:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        modules.update(level_modules)
        module = level_modules[args.top]
        for master, name, _ in module.instances:
            if master not in modules and master.startswith("ce_"):
                raise CheckError(f"instance {name} of {master} has no netlist")
        chains, flops, missing = trace_chains(Level(module), block_chains)
        print(f"level {args.top}: {len(flops)} scan flops of its own, {len(missing)} on no chain, "
              f"{len(chains)} chains")
        failures = 0
        if missing:
            print(f"FAIL  flops on no chain, such as {', '.join(missing[:3])}")
            failures += 1

        # Port k of the level carries chain c of the s-th block instance, k = first + s x count + c
        instances = sorted(name for master, name, _ in module.instances if master in block_chains)
        expected = {}
        for number, name in enumerate(instances):
            master = next(master for master, instance, _ in module.instances if instance == name)
            count = len(block_chains[master])
            for chain_index in range(count):
                expected[args.block_first + number * count + chain_index] = [(name, chain_index)]
        for chain in chains:
            if chain["blocks"] != expected.get(chain["index"], []):
                passed = ", ".join(f"{name} chain {bit}" for name, bit in chain["blocks"]) or "no block"
                print(f"FAIL  chain {chain['index']} passes {passed}")
                failures += 1
        for name, missing_in_block in block_missing.items():
            if missing_in_block:
                print(f"FAIL  {name}: {len(missing_in_block)} flops on no chain, such as {missing_in_block[0]}")
                failures += 1

        # Testbench, models and simulation
        cycles = max(chain["length"] for chain in chains) + WINDOW
        patterns = write_testbench(module, chains, cycles, args.seed, os.path.join(args.out, "scan_flush_tb.sv"))
        library = os.path.join(args.out, "cells.v")
        cell_library(masters_in_use(modules), project_model_ports(args.models), library, args.cell_models)
        file_list = os.path.join(args.out, "files.f")
        with open(file_list, "w") as handle:
            for path in args.models + args.block + [args.netlist]:
                handle.write(os.path.abspath(path) + "\n")
            handle.write(f"-v {os.path.abspath(library)}\n")
            handle.write(os.path.abspath(os.path.join(args.out, "scan_flush_tb.sv")) + "\n")
        command = [word.replace("FILES", file_list).replace("TOP", "scan_flush_tb")
                   for word in shlex.split(args.simulator)]
        log = os.path.join(args.out, "scan_flush.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        with open(log) as handle:
            output = handle.read()
        if result.returncode != 0 or "SHIFT DONE" not in output:
            tail = "\n".join(output.splitlines()[-15:])
            raise CheckError(f"simulator exit {result.returncode} without a finished shift; {log}:\n{tail}")
        traces = {}
        for match in re.finditer(r"^CHAIN (\d+) ([01xzXZ]+)$", output, flags=re.M):
            traces[int(match.group(1))] = match.group(2).lower()[::-1]
        failures += judge(chains, patterns, traces)
    except (CheckError, OSError, subprocess.TimeoutExpired, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print(f"SCAN FLUSH FAIL ({time.time() - start:.0f} s)")
        return 1

    verdict = "PASS" if failures == 0 else f"FAIL ({failures} failed)"
    print(f"SCAN FLUSH {verdict} ({time.time() - start:.0f} s, {cycles} shifts)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
