#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--pin-layers", nargs="+", type=int, default=[19, 20, 30, 40, 50, 60, 70],
                        help="GDS layers whose pin shapes are also drawn as metal")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    args = parse_arguments()

    # DEF READER
    # The technology's LEF paths are relative to wherever the file came from,
    # so they are replaced by absolute ones. Cells come in empty and take
    # their layout from the kit's GDS.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.paths_relative_to_cwd = True
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"{args.def_file}: no cell {args.top}")
    masters = {cell.name for cell in layout.each_cell() if cell.name != args.top and not cell.name.startswith("VIA")}

    # CELL LAYOUTS
    for path in args.gds:
        layout.read(path)

    # TOP CELL ONLY
    stream = db.Layout()
    stream.dbu = layout.dbu
    top = stream.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    errors = 0
    for cell in stream.each_cell():
        if cell.name in masters and cell.is_empty():
            print(f"error: {cell.name} has no layout in the cell GDS")
            errors += 1
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            print(f"error: orphan cell {cell.name}")
            errors += 1
        if re.search(r"\$\d+$", cell.name):
            print(f"error: {cell.name} was read twice")
            errors += 1

    # PIN SHAPES
    # The layer map puts the DEF's pins on datatype 251 only, which the DRC
    # deck does not read as metal. They are drawn on datatype 0 as well, so
    # that a wire of the next level that lands on a pin meets metal.
    copied = 0
    for number in args.pin_layers:
        pins = stream.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawn = stream.layer(number, DRAWN_DATATYPE)
        region = db.Region(top.shapes(pins))
        top.shapes(drawn).insert(region)
        copied += region.count()
    print(f"{copied} pin shapes drawn as metal")

    if errors:
        sys.exit(f"{errors} errors, no GDS written")
    # No timestamps, so that the same DEF always gives the same file.
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    stream.write(args.out, save_options)
    print(f"wrote {args.out}: {len(masters)} cell masters, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
