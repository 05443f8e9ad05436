#!/usr/bin/env python3
"""Streams the top's routed DEF to GDS and puts a hardened block's own GDS in each of its instances."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

import klayout.db as db


def setup_files(text, name):
    match = re.search(rf"^set {name} (\{{[^}}]*\}}|\S+)$", text, re.M)
    if not match:
        sys.exit(f"merge_gds: the set-up has no {name}")
    files = match.group(1).strip("{}").split()
    for file in files:
        if not Path(file).is_file():
            sys.exit(f"merge_gds: {file} is missing")
    return files


def lef_macro(path):
    match = re.search(r"^MACRO (\S+)", Path(path).read_text(), re.M)
    if not match:
        sys.exit(f"merge_gds: {path} defines no macro")
    return match.group(1)


def fill_block(layout, block_cell, source):
    """Copies the block's top cell into the empty cell of its name. Cells that
    the top already has (the kit's) are used as they are, others are copied
    with their own hierarchy."""
    source_top = source.top_cell()
    if source_top is None or source_top.name != block_cell.name:
        sys.exit(f"merge_gds: the block's GDS has top cell {source_top.name if source_top else 'none'}, "
                 f"not {block_cell.name}")
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge_gds: the block's GDS has a unit of {source.dbu} um, the top's {layout.dbu} um")
    if not block_cell.bbox().empty():
        sys.exit(f"merge_gds: {block_cell.name} already has a layout in the top")

    mapped = {}

    def target_of(index):
        if index in mapped:
            return mapped[index]
        cell = source.cell(index)
        if layout.has_cell(cell.name):
            target = layout.cell(cell.name)
        else:
            target = layout.create_cell(cell.name)
            target.copy_shapes(cell)
            for child in cell.each_inst():
                array = child.cell_inst.dup()
                array.cell_index = target_of(child.cell_index)
                target.insert(array)
        mapped[index] = target.cell_index()
        return mapped[index]

    block_cell.copy_shapes(source_top)
    count = 0
    for child in source_top.each_inst():
        array = child.cell_inst.dup()
        array.cell_index = target_of(child.cell_index)
        block_cell.insert(array)
        count += 1
    if count == 0:
        sys.exit(f"merge_gds: the block's GDS has no instances in {block_cell.name}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the set-up's setup.tcl, which lists the LEF files")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("LEF", "GDS"),
                        help="a hardened block's abstract and its own GDS")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="cells that may stay empty because the kit has no layout of them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    text = Path(args.setup).read_text()
    lefs = setup_files(text, "kpd_tech_lef") + setup_files(text, "kpd_cell_lefs") + setup_files(text, "kpd_macro_lefs")
    for block_lef, block_gds in args.block:
        for file in (block_lef, block_gds):
            if not Path(file).is_file():
                sys.exit(f"merge_gds: {file} is missing")
        lefs.append(block_lef)

    # each cell LEF has a GDS of the same name without the _1x scale
    cell_layouts = []
    known = set()
    for lef in setup_files(text, "kpd_cell_lefs"):
        gds = platform / "gds" / re.sub(r"_1x_", "_", Path(lef).name).replace(".lef", ".gds")
        if not gds.is_file():
            sys.exit(f"merge_gds: no layout {gds} for {lef}")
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
        sys.exit(f"merge_gds: the DEF's top cell is {top.name if top else 'missing'}, not {args.top}")

    # hardened blocks from their own GDS, on the top's layer numbers
    for block_lef, block_gds in args.block:
        name = lef_macro(block_lef)
        if not layout.has_cell(name):
            sys.exit(f"merge_gds: the DEF has no instance of {name}")
        source = db.Layout()
        source.read(block_gds)
        count = fill_block(layout, layout.cell(name), source)
        known.add(name)
        print(f"block {name} from {block_gds}: {count} instances")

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
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(empty))}")

    instances = sum(1 for _ in top.each_inst())
    layout.write(args.out)
    print(f"wrote {args.out}: {instances} instances in {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
