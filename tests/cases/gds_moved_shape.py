#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

SHAPE_FLAGS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def in_instance(layout, top, index):
    # A cell placed more than once is copied for this one instance, so
    # every other placement of it stays as released.
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if instance.is_regular_array() or next(iter(cell.shapes(index).each(SHAPE_FLAGS)), None) is None:
            continue
        owner = f"{cell.name} at {instance.dtrans.disp} um"
        if sum(1 for _ in cell.each_parent_inst()) > 1:
            cell = cell.dup()
            instance.cell_index = cell.cell_index()
        return next(iter(cell.shapes(index).each(SHAPE_FLAGS))), owner
    raise ValueError("no cell placed in the top cell has shapes on this layer")


def in_top(top, index):
    for shape in top.shapes(index).each(SHAPE_FLAGS):
        return shape, f"top cell {top.name}"
    raise ValueError("the top cell has no shapes on this layer")


def main():
    parser = argparse.ArgumentParser(description="a GDS with one shape moved")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="1/0", help="layer/datatype of the shape, Activ drawing by default")
    parser.add_argument("--top", action="store_true", help="move a shape of the top cell, not of a placed cell")
    parser.add_argument("--shift", type=float, default=0.01, help="move in x, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    number, datatype = (int(field) for field in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"gds_moved_shape: {args.gds} has no layer {args.layer}")
        return 1

    try:
        shape, owner = in_top(top, index) if args.top else in_instance(layout, top, index)
    except ValueError as error:
        print(f"gds_moved_shape: {args.layer}: {error}")
        return 1
    origin = str(shape.polygon)
    shape.transform(db.Trans(db.Vector(round(args.shift / layout.dbu), 0)))
    print(f"gds_moved_shape: {args.layer} shape {origin} of {owner} moved by {args.shift} um in x")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    return 0


if __name__ == "__main__":
    sys.exit(main())
