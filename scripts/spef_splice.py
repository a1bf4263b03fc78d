#!/usr/bin/env python3
"""Copy a SPEF with the parasitics of some nets taken from another extraction of the same wires."""

import argparse
import re
import sys


def read_names(path):
    names = {}
    unit = None
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            if line.startswith("*NAME_MAP"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            if line.startswith("*"):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if unit != ["1", "PF"]:
        sys.exit(f"{path}: capacitance unit {unit}, not 1 PF")
    return names


def expand(token, names):
    head, colon, tail = token.partition(":")
    return names.get(head, head) + colon + tail


def read_nets(path, names, pattern):
    nets = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                name = names.get(line.split()[1], line.split()[1])
                current = [] if pattern.match(name) else None
                if current is not None:
                    nets[name] = current
            if current is not None:
                current.append(line)
                if line.startswith("*END"):
                    current = None
    return nets


# The copied nets are written with full names, since the two name maps differ. Their coupling capacitors are
# grounded at their own node: the other node may not exist in the base, and the timer grounds a coupling capacitor
# in the same way at its default reduction factor of 1.
def rewrite(name, lines, names):
    result = []
    part = None
    pins = set()
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            result.append(f"*D_NET {name} {fields[2]}\n")
            continue
        if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
            result.append(line)
            continue
        if part == "*CONN" and fields and fields[0] in ("*I", "*P"):
            fields[1] = expand(fields[1], names)
            pins.add(fields[1])
            result.append(" ".join(fields) + "\n")
        elif part == "*CAP" and len(fields) == 3:
            result.append(f"{fields[0]} {expand(fields[1], names)} {fields[2]}\n")
        elif part == "*CAP" and len(fields) == 4:
            first, second = expand(fields[1], names), expand(fields[2], names)
            own = [node for node in (first, second) if node.startswith(name + ":") or node in pins]
            if not own:
                sys.exit(f"coupling capacitor {fields[0]} of {name} has no node on the net")
            result.append(f"{fields[0]} {own[0]} {fields[3]}\n")
        elif part == "*RES" and len(fields) == 4:
            result.append(f"{fields[0]} {expand(fields[1], names)} {expand(fields[2], names)} {fields[3]}\n")
        else:
            result.append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="SPEF that the copy is made of")
    parser.add_argument("--donor", required=True, help="SPEF that the named nets are taken from")
    parser.add_argument("--nets", required=True, help="regular expression of the whole net names to take")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    pattern = re.compile(arguments.nets + r"\Z")

    donor_names = read_names(arguments.donor)
    donor = read_nets(arguments.donor, donor_names, pattern)
    base_names = read_names(arguments.base)
    base = read_nets(arguments.base, base_names, pattern)
    if not donor or set(donor) != set(base):
        sys.exit(f"nets of the pattern differ: only in the base {sorted(set(base) - set(donor))}, "
                 f"only in the donor {sorted(set(donor) - set(base))}")

    # Total capacitance of each taken net, in fF, as each extraction gives it
    print(f"{'net':24s} {'base fF':>9s} {'donor fF':>9s}")
    for name in sorted(base):
        print(f"{name:24s} {float(base[name][0].split()[2]) * 1e3:9.3f} {float(donor[name][0].split()[2]) * 1e3:9.3f}")

    skipping = False
    with open(arguments.base) as handle, open(arguments.out, "w") as out:
        for line in handle:
            if line.startswith("*D_NET"):
                name = base_names.get(line.split()[1], line.split()[1])
                if name in donor:
                    out.writelines(rewrite(name, donor[name], donor_names))
                    skipping = True
                    continue
            if skipping:
                skipping = not line.startswith("*END")
                continue
            out.write(line)
    print(f"{len(donor)} nets taken from {arguments.donor}")


if __name__ == "__main__":
    main()
