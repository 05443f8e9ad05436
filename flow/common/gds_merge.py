#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts, through KLayout."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db


def setup_files(text, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)$", text, re.M)
    if not match:
        sys.exit(f"gds_merge: the set-up has no {name}")
    files = match.group(1).strip("{}").split()
    for file in files:
        if not Path(file).is_file():
            sys.exit(f"gds_merge: {file} is missing")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the set-up's setup.tcl, which lists the LEF files")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells that may stay empty because the kit has no layout of them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    text = Path(args.setup).read_text()
    lefs = setup_files(text, "kpd_tech_lef") + setup_files(text, "kpd_cell_lefs") + setup_files(text, "kpd_macro_lefs")

    # each cell LEF has a GDS of the same name without the _1x scale
    cell_layouts = []
    known = set()
    for lef in setup_files(text, "kpd_cell_lefs"):
        gds = platform / "gds" / re.sub(r"_1x_", "_", Path(lef).name).replace(".lef", ".gds")
        if not gds.is_file():
            sys.exit(f"gds_merge: no layout {gds} for {lef}")
        layout = db.Layout()
        layout.read(str(gds))
        cell_layouts.append(layout)
        known.update(cell.name for cell in layout.each_cell())
        print(f"cells from {gds}")

    # The kit's technology file gives the layer map; its LEF paths are
    # relative, so the LEF list is given here in full.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != args.top:
        sys.exit(f"gds_merge: the DEF's top cell is {top.name if top else 'missing'}, not {args.top}")

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in known or not cell.bbox().empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            print(f"empty cell {cell.name}, allowed")
            continue
        empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {', '.join(sorted(empty))}")

    layout.write(args.out)
    print(f"wrote {args.out}: {len(list(top.each_inst()))} instances in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
