#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and blocks merged in.

Cells take their layout from the GDS files by name, never from their LEF. Only
cells that match --allow-empty may stay without one (the SRAMs, which the kit
ships as abstracts). A hardened block's GDS (--block-gds) is read last, and
its copies of the standard cells give way to the library's own. With --pins-to-drawing, the top cell's pin shapes are
copied to the drawing datatype of their layer, so that a level above, whose
wires end on these pins, is joined to them in metal.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", required=True, help="GDS files that hold the cells' layouts")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS files of hardened blocks")
    parser.add_argument("--allow-empty", default="^$", help="regular expression of cells that may have no layout")
    parser.add_argument("--pins-to-drawing", action="store_true")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--drawing-datatype", type=int, default=0)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.gds
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    for path in args.block_gds:
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)

    # every placed cell needs its layout
    allowed = re.compile(args.allow_empty)
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not allowed.search(cell.name):
                empty.add(cell.name)
            elif cell.is_ghost_cell():
                cell.ghost_cell = False
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells, such as {sorted(empty)[:5]}")

    if args.pins_to_drawing:
        copied = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != args.pin_datatype:
                continue
            drawing = layout.layer(info.layer, args.drawing_datatype)
            shapes = top.shapes(index)
            copied += shapes.size()
            top.shapes(drawing).insert(shapes)
        print(f"merge_gds: {copied} pin shapes copied to datatype {args.drawing_datatype}")

    layout.write(args.out)
    print(f"merge_gds: {top.name} with {len(list(top.each_child_cell()))} cells written to {args.out}")


if __name__ == "__main__":
    main()
