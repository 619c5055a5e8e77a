import re
import sys

import klayout.db as db


def main():
    tech_file, def_file, out, allow_empty = sys.argv[1:5]
    lefs = sys.argv[5].split()
    cell_gds = sys.argv[6].split()

    # the technology's layer map, with the LEF files given by full path
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("gds: %s gives no top cell" % def_file)
    used = {layout.cell(index).name for index in top.called_cells()}

    # cells from the kit's GDS, merged by name
    for path in cell_gds:
        layout.read(path)

    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not re.fullmatch(allow_empty, name))
    if empty:
        sys.exit("gds: no layout for %s" % " ".join(empty))
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    vias = sum(1 for index in top.called_cells() if layout.cell(index).name.startswith("VIA"))
    # no write time in the file, so that the same layout gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
    print("gds: %s, top %s, %d cells used, %d via cells" % (out, top.name, len(used), vias))


if __name__ == "__main__":
    main()
