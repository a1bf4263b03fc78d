#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the platform's layer map, and merge the cells' own layouts."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="platform folder, with KLayout/, lef/ and gds/")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, beside the platform's")
    parser.add_argument("--gds", action="append", default=[], help="macro GDS, beside the platform's")
    parser.add_argument("--allow-empty", default=r"^fakeram",
                        help="cells matching this may have no layout (black boxes)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(os.path.join(os.path.abspath(args.platform), "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config

    # The reader takes a relative LEF path from the DEF's folder, where it finds nothing, and
    # then drops every via and cell outline with only a warning, so all paths are made absolute.
    platform = os.path.abspath(args.platform)
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.abspath(path) for path in args.lef]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"stream: no LEF {path}")
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    macros = set()
    for path in lefs:
        with open(path) as handle:
            macros |= set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every via that the wiring uses must have come through as a cell.
    with open(args.def_file) as handle:
        def_text = handle.read()
    wiring = "".join(re.findall(r"^(?:SPECIAL)?NETS .*?^END (?:SPECIAL)?NETS", def_text, re.MULTILINE | re.DOTALL))
    wired_vias = set(re.findall(r"\) ([A-Za-z]\w*)(?: ;)?$", wiring, re.MULTILINE))
    lost = sorted(name for name in wired_vias if layout.cell(f"VIA_{name}") is None)
    if lost:
        sys.exit("stream: vias not read: " + ", ".join(lost))
    print(f"stream: {len(wired_vias)} kinds of via in the wiring, all read")
    used = {layout.cell(index).name for index in top.called_cells()} & macros

    # Cell layouts replace the outlines that the LEF gave
    gds_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    gds_files += [os.path.abspath(path) for path in args.gds]
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for path in gds_files:
        if not os.path.isfile(path):
            sys.exit(f"stream: no GDS {path}")
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        drawn |= names & used
        layout.read(path, cell_options)

    # Black boxes keep an empty cell, so that nothing of their LEF is drawn
    empty = re.compile(args.allow_empty)
    missing = []
    for name in sorted(used - drawn):
        if empty.search(name):
            cell = layout.cell(name)
            cell.clear_shapes()
            cell.clear_insts()
            print(f"stream: {name} left empty")
        else:
            missing.append(name)
    if missing:
        sys.exit("stream: no layout for " + ", ".join(missing))

    # Only the design's own tree goes into the stream.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    # No time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"stream: wrote {args.out}, top cell {top.name}, {len(drawn)} drawn cells, "
          f"{len(used - drawn)} empty")


if __name__ == "__main__":
    main()
