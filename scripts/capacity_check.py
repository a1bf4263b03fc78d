#!/usr/bin/env python3
"""Check that no level uses a 256x128 SRAM and that the slices hold exactly 32 KB of staging RAM."""

import argparse
import gzip
import os
import re
import sys
import zlib
from collections import defaultdict

from vt_share import NetlistError, read_netlist, top_module

WITHDRAWN = "256x128"
STAGING_MACRO = "fakeram_256x64"
DUMP_MACRO = "fakeram7_64x256"
STAGING_BYTES = 32 * 1024
BANKS_PER_SLICE = 2
HALVES = {"lo": "low", "hi": "high"}
STAGING_NAME = re.compile(r"^u_bank(\d+)\.u_sram_(lo|hi)\.u_macro$")
MEMORY = re.compile(r"^(fakeram|fakeregfile)")


class CheckError(Exception):
    pass


def file_text(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data


def kilobytes(size):
    return f"{size / 1024:g} KB"


# Platform views

class Platform:
    def __init__(self, root):
        self.root = root
        self.liberty = {}
        self.lef = {}
        self.withdrawn = []
        self.files_read = 0

    def scan(self):
        for folder in ("lef", os.path.join("lib", "NLDM"), "gds"):
            if not os.path.isdir(os.path.join(self.root, folder)):
                raise CheckError(f"{self.root} has no folder {folder}")

        # Names anywhere in the platform, then the contents of every view
        for folder, _, names in os.walk(self.root):
            for name in names:
                if WITHDRAWN in name:
                    self.withdrawn.append(os.path.relpath(os.path.join(folder, name), self.root))
        for folder, pattern in (("lef", r"\.lef$"), (os.path.join("lib", "NLDM"), r"\.lib(\.gz)?$"),
                                ("gds", r"\.gds(\.gz)?$")):
            for name in sorted(os.listdir(os.path.join(self.root, folder))):
                if not re.search(pattern, name):
                    continue
                path = os.path.join(self.root, folder, name)
                data = file_text(path)
                self.files_read += 1
                if WITHDRAWN.encode() in data and WITHDRAWN not in name:
                    self.withdrawn.append(os.path.relpath(path, self.root) + " (in its contents)")
                if folder == "lef":
                    for macro in re.findall(rb"^\s*MACRO\s+(\S+)", data, flags=re.M):
                        self.lef.setdefault(macro.decode(), path)
                elif folder != "gds":
                    for cell in re.findall(rb"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", data, flags=re.M):
                        self.liberty.setdefault(cell.decode(), path)

    def liberty_size(self, master):
        path = self.liberty.get(master)
        if not path:
            return None
        text = file_text(path).decode(errors="replace")
        start = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(master) + r"\"?\s*\)", text, flags=re.M)
        following = re.compile(r"^\s*cell\s*\(", flags=re.M).search(text, start.end())
        body = text[start.end():following.start() if following else len(text)]
        group = re.search(r"\bmemory\s*\(\s*\)\s*\{([^}]*)\}", body)
        if not group:
            return None
        fields = dict(re.findall(r"(\w+)\s*:\s*(\d+)\s*;", group.group(1)))
        if "address_width" not in fields or "word_width" not in fields:
            return None
        address, data = int(fields["address_width"]), int(fields["word_width"])
        return 2 ** address, data, f"Liberty memory group (address_width {address}, word_width {data})"

    def lef_size(self, master):
        path = self.lef.get(master)
        if not path:
            return None
        text = file_text(path).decode(errors="replace")
        macro = re.search(r"^\s*MACRO\s+" + re.escape(master) + r"\s*$(.*?)^\s*END\s+" + re.escape(master) + r"\s*$",
                          text, flags=re.M | re.S)
        if not macro:
            return None
        buses = defaultdict(lambda: [None, 0])
        for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), flags=re.M | re.S):
            bit = re.match(r"^(\w+)\[(\d+)\]$", pin)
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            if bit and direction:
                buses[bit.group(1)][0] = direction.group(1)
                buses[bit.group(1)][1] += 1
        address = [(name, width) for name, (direction, width) in buses.items()
                   if direction == "INPUT" and "addr" in name]
        read = [(name, width) for name, (direction, width) in buses.items() if direction == "OUTPUT"]
        if len(address) != 1 or len(read) != 1:
            return None
        (address_pin, address_width), (data_pin, data_width) = address[0], read[0]
        return (2 ** address_width, data_width,
                f"LEF pins {address_pin}[{address_width - 1}:0] and {data_pin}[{data_width - 1}:0]")

    def size(self, master):
        """Words, bits and the source, from the Liberty memory group or else the LEF's pins."""
        liberty = self.liberty_size(master)
        lef = self.lef_size(master)
        if liberty and lef and liberty[:2] != lef[:2]:
            raise CheckError(f"{master}: Liberty gives {liberty[0]} x {liberty[1]} but the LEF "
                             f"{lef[0]} x {lef[1]}")
        return liberty or lef


# Layout of the components in a DEF

def read_def_components(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not design or not section:
        raise CheckError(f"{path}: no DESIGN or COMPONENTS section")
    components = {name.replace("\\", ""): master
                  for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M)}
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: read {len(components)} components of {section.group(1)}")
    return design.group(1), components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the pruned platform folder")
    parser.add_argument("--slice", required=True, help="final netlist of the slice")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="final DEF of a level, checked against its netlist")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    failures = []

    def fail(text):
        say(f"FAIL  {text}")
        failures.append(text)

    try:
        run(args, say, fail)
    except (CheckError, NetlistError, OSError, ValueError, IndexError, EOFError, zlib.error) as error:
        fail(f"{type(error).__name__}: {error}")
    say(f"CAPACITY CHECK {'PASS' if not failures else f'FAIL ({len(failures)} failed)'}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


def run(args, say, fail):
    # Platform
    platform = Platform(args.platform)
    platform.scan()
    say(f"platform {args.platform}: {platform.files_read} LEF, Liberty and GDS files read")
    for path in platform.withdrawn:
        fail(f"the platform still holds a {WITHDRAWN} view: {path}")

    # Netlists of both levels
    levels = {}
    for role, path in (("slice", args.slice), ("top", args.top)):
        modules = read_netlist(path)
        top = top_module(path, modules)
        instances = [(master, name) for module in modules.values() for master, name in module]
        levels[role] = (top, path, instances)
        say(f"{role} {top}: {path}, {len(instances)} instances")
    slice_module = levels["slice"][0]

    # No 256x128 at any level
    for role, (top, path, instances) in levels.items():
        for master, name in instances:
            if WITHDRAWN in master.lower():
                fail(f"{WITHDRAWN} instance {name} ({master}) in {top}")

    # Every memory at each level, with its size
    say()
    say(f"{'level':<9} {'instance':<36} {'master':<17} {'words x bits':>12} {'bytes':>6}  role")
    sizes = {}
    staging = defaultdict(dict)
    dump_bytes = dump_count = 0
    for role, (top, path, instances) in levels.items():
        for master, name in sorted(instances, key=lambda item: item[1]):
            if not MEMORY.match(master):
                continue
            if master not in sizes:
                sizes[master] = platform.size(master)
                if sizes[master] is None:
                    fail(f"cannot read the size of {master}: no Liberty memory group or LEF address and "
                         f"data pins in {args.platform}")
            size = sizes[master]
            words, bits = (size[0], size[1]) if size else (0, 0)
            bytes_in = words * bits // 8
            if role == "slice" and master == STAGING_MACRO:
                match = STAGING_NAME.match(name)
                if match:
                    staging[int(match.group(1))][match.group(2)] = bytes_in
                    use = f"staging, bank {match.group(1)} {HALVES[match.group(2)]} half"
                else:
                    use = "staging macro outside the bank structure"
                    fail(f"{top}: {name} ({master}) is not a half of a bank (u_bankN.u_sram_lo/hi.u_macro)")
            elif role == "top" and master == DUMP_MACRO:
                use = "dump buffer, not staging"
                dump_bytes += bytes_in
                dump_count += 1
            else:
                use = "not in the memory map, not staging"
            shape = f"{words} x {bits}" if size else "unknown"
            say(f"{top:<9} {name:<36} {master:<17} {shape:>12} {bytes_in:>6}  {use}")
    for master, size in sorted(sizes.items()):
        if size:
            say(f"  {master}: size from the {size[2]}")

    # Banks in a slice, then the slices in the top
    say()
    slice_bytes = 0
    for bank, halves in sorted(staging.items()):
        if set(halves) != {"lo", "hi"}:
            fail(f"{slice_module}: bank {bank} has only its {' and '.join(HALVES[half] for half in halves)} half")
        slice_bytes += sum(halves.values())
        say(f"{slice_module} bank {bank}: {' + '.join(str(halves[half]) for half in sorted(halves))} bytes")
    if len(staging) != BANKS_PER_SLICE:
        fail(f"{slice_module}: {len(staging)} staging banks, the memory map has {BANKS_PER_SLICE}")
    slices = sorted(name for master, name in levels["top"][2] if master == slice_module)
    capacity = slice_bytes * len(slices)
    say(f"{slice_module}: {slice_bytes} bytes ({kilobytes(slice_bytes)}) of staging RAM in {len(staging)} banks")
    say(f"{levels['top'][0]}: {len(slices)} instances of {slice_module} ({', '.join(slices) or 'none'})")
    say(f"staging capacity: {len(slices)} x {slice_bytes} = {capacity} bytes ({kilobytes(capacity)})")
    say(f"dump buffer: {dump_count} x {DUMP_MACRO}, {dump_bytes} bytes ({dump_bytes // 32} beats of 32 bytes), "
        f"not counted as staging")
    if capacity != STAGING_BYTES:
        fail(f"staging capacity {capacity} bytes ({kilobytes(capacity)}), must be exactly {STAGING_BYTES} "
             f"bytes ({kilobytes(STAGING_BYTES)})")

    # DEFs against the netlists
    for path in args.defs:
        design, components = read_def_components(path)
        level = next((item for item in levels.values() if item[0] == design), None)
        if level is None:
            raise CheckError(f"{path}: design {design} is neither {slice_module} nor {levels['top'][0]}")
        for name, master in sorted(components.items()):
            if WITHDRAWN in master.lower():
                fail(f"{WITHDRAWN} component {name} ({master}) in the DEF of {design}")
        in_def = {(name, master) for name, master in components.items() if hard_instance(master, slice_module)}
        in_netlist = {(name, master) for master, name in level[2] if hard_instance(master, slice_module)}
        say(f"{design} DEF {path}: {len(components)} components, {len(in_def)} macros and blocks")
        if in_def != in_netlist:
            difference = ", ".join(f"{name} ({master})" for name, master in sorted(in_def ^ in_netlist)[:4])
            fail(f"{design}: the macros and blocks of the DEF and the netlist differ, for example {difference}")


def hard_instance(master, slice_module):
    return bool(MEMORY.match(master)) or master == slice_module or WITHDRAWN in master.lower()


if __name__ == "__main__":
    sys.exit(main())
