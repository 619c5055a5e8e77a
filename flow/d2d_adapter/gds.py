"""Streams the routed top to GDS with the kit's cell layouts and the routed partition's own layout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tech", help="the platform's KLayout technology file")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the kit's cells")
    parser.add_argument("--partition", required=True, help="GDS of the routed partition")
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    args = parser.parse_args()

    # the technology's layer map, with the LEF files by full path; every macro takes its layout from a GDS
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds: {args.def_file} gives no top cell")
    used = {layout.cell(index).name for index in top.called_cells()}

    # The partition's GDS carries its own copies of the kit's cells, so a cell read again replaces the one
    # there is rather than doubling its shapes.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.cells + [args.partition]:
        layout.read(path, merge)

    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not re.search(args.allow_empty, name))
    if empty:
        sys.exit(f"gds: no layout for {' '.join(empty)}")
    partitions = [inst for inst in top.each_inst() if inst.cell.name == "lane_module"]
    if not partitions or layout.cell("lane_module").is_empty():
        sys.exit("gds: the partition's layout is missing")
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # no write time in the file, so that the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"gds: {args.gds_file}, top {top.name}, {len(used)} cells used, {len(partitions)} partitions")


if __name__ == "__main__":
    main()
