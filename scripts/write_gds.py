#!/usr/bin/env python3
"""Demotion engine GDS merge"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="prefix of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. The LEF paths of the technology file count
    # from the DEF's folder, so every LEF is given here by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"write_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Put each cell's own layout in place of its abstract; via cells stay as the DEF made them.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    merged = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        print(f"write_gds: reading cells from {path}")
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in merged:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            merged.add(cell.name)
    missing = sorted(name for name in placed - merged
                     if not (args.allow_empty and name.startswith(args.allow_empty)))
    if missing:
        print(f"write_gds: FAIL no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
        return 1
    print(f"write_gds: {len(merged)} cells merged, {len(placed - merged)} kept as abstracts")

    # Copy the block's pin shapes to the drawn metal, so that wires of the level above join them.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251 or not info.name.startswith("M"):
            continue
        drawn = layout.layer(info.layer, 0)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)
    print(f"write_gds: {copied} pin shapes copied to the drawn metal")

    # Leave out the time stamps, so that the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"write_gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
