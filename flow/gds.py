import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells without a layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths count from the DEF's folder, and a DEF whose LEFs are not
    # found loses its vias with only a warning. The LEFs are given here by
    # full path, and none is picked up from that folder.
    for path in args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # CELL LAYOUTS
    # The LEF abstracts give way to the cells' own layouts. Vias that the
    # DEF reader built from the LEF stay. A block's GDS holds its own copy
    # of the library cells, so a cell that an earlier file has filled is
    # kept and the later copy skipped, rather than drawn twice.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, cell_options)
    for cell in layout.each_cell():
        cell.ghost_cell = False

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result_top = result.cell(args.top)

    errors = 0
    with open(args.lef[0]) as tech_lef:
        tech_vias = {f"VIA_{name}" for name in re.findall(r"^VIA (\S+)", tech_lef.read(), re.MULTILINE)}
    if not tech_vias & {cell.name for cell in result.each_cell()}:
        print(f"gds: no via of {args.lef[0]} was placed, so the routing lost its vias")
        errors += 1
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays a black box")
            else:
                print(f"gds: {cell.name} has no layout")
                errors += 1
        elif cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: {cell.name} is placed nowhere")
            errors += 1

    # PINS
    # The DEF reader draws the ports on the pin datatype only. They are drawn
    # on the metal too, so that the top's wires meet metal at every pin.
    copied = 0
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        metal = result.layer(info.layer, DRAWN_DATATYPE)
        shapes = result_top.shapes(index)
        copied += shapes.size()
        result_top.shapes(metal).insert(shapes)
    if copied == 0:
        print("gds: the top cell has no pin shapes")
        errors += 1
    print(f"gds: {copied} pin shapes drawn on the metal")

    if errors:
        sys.exit(f"gds: {errors} errors, {args.out} not written")
    result.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
