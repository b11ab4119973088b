#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

FILLER = 22
NOFILL = 23
FILL_CELL_SUFFIX = "_FILL_CELL"

# layers that the kit's Activ and GatPoly fill keeps its distance from
FRONT_LAYERS = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (39, 0), (46, 21)]
ACTIV = 1
GATPOLY = 5

# The widest front-end fill spacing is 1.5 um (AFil.i), so shapes deeper
# inside the cells than this never decide where fill may go.
REACH = 2.0


def front_input(args):
    """The cells' outlines as Activ and GatPoly nofill, with the cells' own
    device shapes along their edges and the seal ring. Front-end fill then
    stays out of every cell, and the kit's generator reads a few hundred
    thousand shapes instead of every transistor of the die."""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    cells = db.Region()
    for instance in top.each_inst():
        cells.insert(instance.bbox())
    cells.merge()
    edges = cells - cells.sized(round(-REACH / dbu))

    output = db.Layout()
    output.dbu = dbu
    output_top = output.create_cell(top.name)
    for layer, datatype in FRONT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        target = output.layer(layer, datatype)
        output_top.shapes(target).insert(top.shapes(index))
        output_top.shapes(target).insert(db.Region(db.RecursiveShapeIterator(layout, top, index, edges, False)))
    for layer in (ACTIV, GATPOLY):
        output_top.shapes(output.layer(layer, NOFILL)).insert(cells)

    output.write(args.out, write_options())
    print(f"fill: {cells.count()} cell outlines as nofill, {args.out}")
    return 0


def merge(args):
    """The fill cells of each generator run, flat in the top cell."""
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    for path in args.fill:
        filled = db.Layout()
        filled.read(path)
        filled_top = filled.top_cell()
        fill_cells = [cell.cell_index() for cell in filled.each_cell() if cell.name.endswith(FILL_CELL_SUFFIX)]
        if not fill_cells:
            print(f"fill: no fill cell in {path}")
            return 1
        for index in filled.layer_indexes():
            info = filled.get_info(index)
            if info.datatype != FILLER:
                continue
            shapes = filled_top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells(fill_cells)
            region = db.Region(shapes)
            if region.is_empty():
                continue
            top.shapes(layout.layer(info.layer, info.datatype)).insert(region)
            print(f"fill: {info.layer}/{info.datatype} {region.count()} shapes, "
                  f"{region.area() * filled.dbu ** 2 / 1e6:.3f} mm2 from {path}")

    layout.write(args.out, write_options())
    print(f"fill: wrote {args.out}")
    return 0


def write_options():
    # no date in the library header, so that the same input gives the same file
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    return options


def main():
    parser = argparse.ArgumentParser(description="input and output of the kit's fill generator")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("front-input", help="the keep-outs of the Activ and GatPoly fill")
    step.add_argument("--gds", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=front_input)
    step = steps.add_parser("merge", help="the generated fill added to the merged GDS")
    step.add_argument("--gds", required=True)
    step.add_argument("--fill", required=True, nargs="+")
    step.add_argument("--out", required=True)
    step.set_defaults(run=merge)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
