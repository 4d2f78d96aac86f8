#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' layouts merged")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are given by absolute path here. The platform's .lyt counts them from the DEF's folder,
    # and a GDS streamed with a wrong path loses its vias with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds.py: no cell {args.design} in {args.def_file}")

    # CELL LAYOUTS
    # The DEF reader leaves each cell as its LEF outline. Those are cleared and filled from the kit's GDS,
    # while the vias that the DEF itself defines stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.design).copy_tree(top)

    errors = []
    for cell in merged.each_cell():
        if cell.is_empty() and not (args.allow_empty and re.match(args.allow_empty, cell.name)):
            errors.append(f"cell {cell.name} has no layout")
        if cell.name != args.design and cell.parent_cells() == 0:
            errors.append(f"cell {cell.name} is placed nowhere")
    via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
    print(f"gds.py: {merged.cells()} cells, {via_cells} via cells")
    if via_cells == 0:
        errors.append("no via cell, so the LEF files were not read")
    if errors:
        sys.exit("gds.py: " + "; ".join(errors))

    merged.write(args.out)
    print(f"gds.py: wrote {args.out}")


if __name__ == "__main__":
    main()
