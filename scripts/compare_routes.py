#!/usr/bin/env python3
"""Compare the signal wiring of two DEF files of one design, net by net."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

def read_def(path):
    """Database units per micron, components as name -> (master, status, x, y, orient) and nets as
    name -> (pins, wires)."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = place.groups() if place else ("UNPLACED", "", "", "")
        components[fields[1]] = (fields[2],) + tuple(location)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, rest = statement.partition("+")
        name = head.split()[1]
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[head.index(name) + len(name):]))
        nets[name] = (pins, read_wires(name, "+" + rest if rest else ""))
    return int(units.group(1)), components, nets


def read_wires(net, properties):
    """The routing statements of one net, each as (layer, canonical text), in file order."""
    wires = []
    for match in re.finditer(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*[A-Z]+\s|$)", properties, re.S):
        for element in re.split(r"\bNEW\b", match.group(2)):
            element = element.strip()
            if element:
                wires.append(canonical(net, element))
    return wires


def canonical(net, element):
    """Layer and absolute form of one statement: '*' filled in, options kept in order."""
    tokens = element.split()
    layer = tokens[0]
    rest = element[len(layer):]
    previous = [None, None]
    parts = []
    position = 0
    for match in re.finditer(r"RECT\s*\(([^)]*)\)|VIRTUAL\s*\(([^)]*)\)|\(([^)]*)\)|(\S+)", rest):
        if match.group(1) is not None:
            parts.append("RECT(" + " ".join(match.group(1).split()) + ")")
        elif match.group(2) is not None:
            parts.append("VIRTUAL(" + " ".join(match.group(2).split()) + ")")
        elif match.group(3) is not None:
            values = match.group(3).split()
            if len(values) < 2:
                raise ValueError(f"net {net}: unreadable point ({match.group(3)})")
            for axis in (0, 1):
                if values[axis] == "*":
                    if previous[axis] is None:
                        raise ValueError(f"net {net}: '*' without a point before it")
                    values[axis] = previous[axis]
            previous = values[:2]
            parts.append("(" + " ".join(values) + ")")
        else:
            parts.append(match.group(4))
        position = match.end()
    if rest[position:].strip():
        raise ValueError(f"net {net}: unread text {rest[position:].strip()!r}")
    return layer, layer + " " + " ".join(parts)


def is_patch(text):
    return "RECT(" in text


def is_via(text):
    """A statement that is only a point and a via name."""
    fields = [field for field in text.split()[1:] if field not in ("TAPER",)]
    return len(fields) == 2 and fields[0].startswith("(") and not fields[1].startswith("(")


def length_off_layers(wires, layers):
    """Length in database units of the wire segments of a net that lie off the given layers."""
    length = 0
    for layer, text in wires:
        if layer in layers or is_patch(text) or is_via(text):
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r"\((-?\d+) (-?\d+)", text)]
        length += sum(abs(x0 - x1) + abs(y0 - y1) for (x0, y0), (x1, y1) in zip(points, points[1:]))
    return length


def layer_range(text):
    """M6-M7 or M6,M7 as a set of layer names."""
    if "-" in text:
        low, high = text.split("-")
        prefix = re.match(r"\D+", low).group(0)
        return {f"{prefix}{index}" for index in range(int(low[len(prefix):]), int(high[len(prefix):]) + 1)}
    return set(text.split(","))


def touched_nets(before, after):
    """Nets whose pins changed or whose cells were added, removed, resized or moved.

    Every other net is untouched and should keep its wires exactly.
    """
    _, components_before, nets_before = before
    _, components_after, nets_after = after
    changed_cells = {
        name for name in set(components_before) | set(components_after)
        if components_before.get(name) != components_after.get(name)
    }
    touched = set()
    for name in set(nets_before) | set(nets_after):
        if name not in nets_before or name not in nets_after:
            touched.add(name)
            continue
        pins_before = nets_before[name][0]
        pins_after = nets_after[name][0]
        if pins_before != pins_after:
            touched.add(name)
            continue
        if any(instance in changed_cells for instance, _ in pins_after):
            touched.add(name)
    return touched, changed_cells


def count_patches(nets, names, layer):
    return sum(1 for name in names if name in nets for wire_layer, text in nets[name][1]
               if wire_layer == layer and is_patch(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change (the routed design)")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--held-nets", default="",
                        help="glob of nets that must keep their wires on --held-layers, such as 'fetch_*'")
    parser.add_argument("--held-layers", default="", help="layers of those nets, such as M6-M7")
    parser.add_argument("--released", help="file of nets, one a line, that the change routed again on purpose")
    parser.add_argument("--patch-layer", default="M1", help="layer whose patches are counted")
    parser.add_argument("--list", type=int, default=5, help="nets named in each list")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 if an untouched net not in --released changed its wires, a held net has more "
                             "wire off its layers than before, or the second file has no routed net")
    args = parser.parse_args()

    try:
        before = read_def(args.before)
        after = read_def(args.after)
    except (OSError, ValueError) as error:
        print(f"compare_routes: FAIL, {error}")
        return 1
    units, _, nets_before = before
    nets_after = after[2]
    touched, changed_cells = touched_nets(before, after)
    common = set(nets_before) & set(nets_after)
    changed = {name for name in common if Counter(nets_before[name][1]) != Counter(nets_after[name][1])}
    changed |= {name for name in set(nets_after) - set(nets_before) if nets_after[name][1]}
    released = set()
    if args.released:
        try:
            with open(args.released) as handle:
                released = set(handle.read().split())
        except OSError as error:
            print(f"compare_routes: FAIL, {error}")
            return 1
    untouched = common - touched
    routed_after = sum(1 for pins, wires in nets_after.values() if wires)

    def row(label, names):
        names = set(names)
        wire_changes = len(names & changed)
        patches_before = count_patches(nets_before, names, args.patch_layer)
        patches_after = count_patches(nets_after, names, args.patch_layer)
        print(f"{label:<22} {len(names):>7} {wire_changes:>13} {patches_before:>10} {patches_after:>10}")

    print(f"compare_routes: {args.before} -> {args.after}")
    print(f"cells added, removed, resized or moved: {len(changed_cells)}")
    print(f"nets only before: {len(set(nets_before) - set(nets_after))}, "
          f"only after: {len(set(nets_after) - set(nets_before))}")
    patch = f"{args.patch_layer} patches"
    print(f"{'nets':<22} {'count':>7} {'wires changed':>13} {patch + ' before':>10} {'after':>10}")
    row("touched", touched)
    row("untouched", untouched)
    row("all", set(nets_before) | set(nets_after))
    moved_released = sorted(untouched & changed & released)
    moved = sorted((untouched & changed) - released)
    if args.released:
        print(f"untouched nets routed again on purpose: {len(moved_released)} {' '.join(moved_released[:args.list])}")
    if moved:
        print(f"untouched nets with changed wires: {len(moved)}, first {' '.join(moved[:args.list])}")

    held_moved = []
    if args.held_nets:
        held_layers = layer_range(args.held_layers) if args.held_layers else set()
        held = sorted(name for name in nets_after if fnmatch.fnmatchcase(name, args.held_nets))
        if not held:
            print(f"compare_routes: FAIL, no net matches {args.held_nets}")
            return 1
        off_before = {name: length_off_layers(nets_before[name][1], held_layers) if name in nets_before else 0
                      for name in held}
        off_after = {name: length_off_layers(nets_after[name][1], held_layers) for name in held}
        held_changed = [name for name in held if name in changed or name not in nets_before]
        held_moved = [name for name in held if off_after[name] > off_before[name]]
        print(f"held nets {args.held_nets}: {len(held)}, wires changed {len(held_changed)}, "
              f"with more wire off {args.held_layers} than before {len(held_moved)}")
        if held_moved:
            gains = ", ".join(f"{name} +{(off_after[name] - off_before[name]) / units:.3f} um"
                              for name in held_moved[:args.list])
            print(f"held nets that left their layers: {len(held_moved)}, first {gains}")

    if not args.check:
        return 0
    faults = []
    if routed_after == 0:
        faults.append("no routed net in the second file")
    if moved:
        faults.append(f"{len(moved)} untouched nets changed their wires")
    if held_moved:
        faults.append(f"{len(held_moved)} held nets left their layers")
    if faults:
        print("compare_routes: FAIL, " + "; ".join(faults))
        return 1
    print("compare_routes: PASS, untouched nets keep their wires" +
          (" and held nets their layers" if args.held_nets else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
