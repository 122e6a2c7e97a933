#!/usr/bin/env python3
"""Merge a routed DEF with the kit's cell layouts into one GDS"""

import argparse
import os
import sys

import klayout.db as db

# The kit draws pin shapes and their labels on datatype 251 of each metal.
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--block", nargs="*", default=[], metavar="NAME=GDS",
                        help="hardened blocks whose own layouts replace their abstracts")
    parser.add_argument("--black-box", nargs="*", default=[], metavar="NAME",
                        help="macros that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the DEF with the flow's layer map and absolute LEF paths
    print(f"reading {args.layout}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # KLayout takes relative LEF paths from the DEF's folder, so make them absolute
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.cell(args.top)

    # empty the cells that the LEFs drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # read the cells' layouts into the empty cells
    for path in args.gds:
        print(f"reading {path}")
        layout.read(path)

    # Read each hardened block's layout into its emptied cell. Its kit cells
    # join the kit's own, and its other cells (vias) get the block's name in
    # front, so that they can't merge with the design's cells of that name.
    kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty() and not cell.name.startswith("VIA_")}
    for item in args.block:
        name, path = item.split("=", 1)
        print(f"reading {path} for {name}")
        block = db.Layout()
        block.read(path)
        if not block.has_cell(name):
            print(f"error: {path} has no cell {name}")
            return 1
        for cell in block.each_cell():
            if cell.name == name:
                continue
            if cell.name in kit_cells:
                cell.clear()
            else:
                cell.name = f"{name}_{cell.name}"
        renamed = args.out + f".{name}.gds"
        block.write(renamed)
        layout.read(renamed)
        os.remove(renamed)

    # move the port labels onto the pin datatype, as the kit's cells have them
    moved = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE or info.layer < 10:
            continue
        target = layout.layer(info.layer, PIN_DATATYPE)
        for shape in list(top.shapes(index).each(db.Shapes.STexts)):
            top.shapes(target).insert(shape.text)
            top.shapes(index).erase(shape)
            moved += 1
    print(f"moved {moved} labels to datatype {PIN_DATATYPE}")

    # keep the design's tree alone and fail on a cell without layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    empty = [cell.name for cell in merged.each_cell()
             if cell.is_empty() and cell.name != args.top and cell.name not in args.black_box]
    orphans = [cell.name for cell in merged.top_cells() if cell.name != args.top]
    for name in empty:
        print(f"error: cell {name} has no layout")
    for name in orphans:
        print(f"error: cell {name} is placed nowhere")
    merged.write(args.out)
    print(f"wrote {args.out} with {merged.cells()} cells")
    return 1 if empty or orphans else 0


if __name__ == "__main__":
    sys.exit(main())
