#!/usr/bin/env python3
"""Logical difference between two synthesized netlists of one top: the registers that one adds, and
the logic that feeds only the registers of the changed module, counted in each netlist by kind.

Synthesis maps the whole flat top again, so the two netlists share few gates by structure. The
count therefore compares, in each netlist, the gates whose every load is a register of the changed
module (its exclusive fan-in) and the registers themselves."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def lef_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def parse(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("module ")
    if start < 0:
        fail(f"{path}: no module")
    body = text[text.index(");", start) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        kind, name, connections = match.groups()
        if kind in KEYWORDS:
            continue
        cells[name.lstrip("\\")] = (kind, dict(PIN.findall(connections)))
    if not cells:
        fail(f"{path}: no cells")
    return cells


def is_register(kind):
    return kind.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram")) or kind == "ce_slice"


class Netlist:
    def __init__(self, path, outputs):
        self.cells = parse(path)
        self.outputs = outputs
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            if kind not in outputs:
                fail(f"{path}: no LEF for cell {kind}")
            for pin, net in pins.items():
                if pin in outputs[kind]:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def registers(self, prefix=""):
        return sorted(n for n, (k, _) in self.cells.items() if is_register(k) and n.startswith(prefix))

    def exclusive_fanin(self, registers):
        """Gates whose every load is a D pin of one of the registers or another such gate."""
        targets = set(registers)
        cone = set()
        stack = [pins["D"] for name, (kind, pins) in self.cells.items() if name in targets and "D" in pins]
        while stack:
            gate = self.driver.get(stack.pop())
            if gate is None or gate in cone or is_register(self.cells[gate][0]):
                continue
            cone.add(gate)
            kind, pins = self.cells[gate]
            stack.extend(net for pin, net in pins.items() if pin not in self.outputs[kind])
        exclusive = set(cone)
        changed = True
        while changed:
            changed = False
            for gate in sorted(exclusive):
                kind, pins = self.cells[gate]
                for pin, net in pins.items():
                    if pin not in self.outputs[kind]:
                        continue
                    for load, load_pin in self.loads[net]:
                        if load not in exclusive and not (load in targets and load_pin == "D"):
                            exclusive.discard(gate)
                            changed = True
                            break
                    if gate not in exclusive:
                        break
        return exclusive

    def nets_of(self, names):
        nets = set()
        for name in names:
            nets.update(net for net in self.cells[name][1].values() if net not in ("1'b0", "1'b1"))
        return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--module", required=True, help="instance path of the changed module, such as u_regs")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    before = Netlist(args.before, outputs)
    after = Netlist(args.after, outputs)
    prefix = args.module + "."

    registers_before = set(before.registers())
    registers_after = set(after.registers())
    added = sorted(registers_after - registers_before)
    removed = sorted(registers_before - registers_after)
    if removed:
        fail(f"{len(removed)} registers removed, such as {removed[0]}")
    outside = [name for name in added if not name.startswith(prefix)]
    if outside:
        fail(f"{len(outside)} added registers outside {args.module}, such as {outside[0]}")

    module_before = before.registers(prefix)
    module_after = after.registers(prefix)
    logic_before = before.exclusive_fanin(module_before)
    logic_after = after.exclusive_fanin(module_after)
    kinds_before = collections.Counter(before.cells[g][0] for g in logic_before)
    kinds_after = collections.Counter(after.cells[g][0] for g in logic_after)
    kinds_after.update(after.cells[r][0] for r in added)

    added_logic = after.exclusive_fanin(added)
    nets = after.nets_of(added) | after.nets_of(added_logic)
    kept = [r for r in module_after if r not in set(added)]
    nets |= {after.cells[r][1]["D"] for r in kept}
    cells_added = len(added) + len(logic_after) - len(logic_before)

    lines = [
        f"before: {args.before}, {len(before.cells)} cells, {len(registers_before)} registers",
        f"after:  {args.after}, {len(after.cells)} cells, {len(registers_after)} registers",
        f"registers added: {len(added)}",
    ]
    lines += [f"  {name}" for name in added]
    lines += [
        f"{args.module}: {len(module_before)} registers before, {len(module_after)} after",
        f"{args.module} logic (gates that feed only its registers): {len(logic_before)} before, {len(logic_after)} after",
        f"{'cell':32s} {'before':>7s} {'after':>7s} {'added':>7s}",
    ]
    for kind in sorted(set(kinds_before) | set(kinds_after)):
        difference = kinds_after[kind] - kinds_before[kind]
        if difference:
            lines.append(f"{kind:32s} {kinds_before[kind]:7d} {kinds_after[kind]:7d} {difference:+7d}")
    lines += [
        f"cells added: {cells_added} ({len(added)} registers, {len(logic_after) - len(logic_before):+d} gates)",
        f"gates that feed only the added registers: {len(added_logic)}",
        f"nets touched: {len(nets)} (pins of the added registers and of the gates that feed only them, "
        f"and the next-value nets of the module's {len(kept)} other registers)",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
