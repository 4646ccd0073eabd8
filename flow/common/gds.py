#!/usr/bin/env python3
# ============================================================================
# gds.py : routed DEF merged with the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Cell layouts
    cells = kdb.Layout()
    for path in args.gds:
        cells.read(path)

    # The cells take their layout from the GDS files alone, never from the
    # LEF abstracts, and the LEF files are named here because the
    # technology file looks for them beside the DEF.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_resolution_mode = 2
    config.macro_layouts = [cells]
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    children = [layout.cell(index) for index in top.each_child_cell()]
    empty = [cell.name for cell in children if cell.is_empty()]
    if args.allow_empty:
        empty = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
    if empty:
        sys.exit(f"gds.py: cells without a layout: {', '.join(sorted(set(empty))[:20])}")

    # Pin shapes come from the DEF on the pin datatype (251) alone. They are
    # copied to the drawing datatype as well, so that the metal of a block
    # pin exists where the parent's wire ends on it.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        for shape in shapes.each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            copied += 1

    # Only the design's own cell tree is written.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # The file is written without dates, so that the same layout always
    # gives the same bytes, which the sign-off report's checksum relies on.
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds.py: {args.out} written, {len(children)} cell masters, {copied} pin shapes drawn")


if __name__ == "__main__":
    main()
