#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYER_PROPERTIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# Every layer outside this stack is a base layer, so a metal-only change
# must leave it exactly as released. This covers the front-end fill too.
METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Labels make no mask, so text objects are not compared.
SHAPE_FLAGS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths

# The XOR area is left out above this many changed shapes on a layer,
# because the windowed XOR then takes minutes (47 s at 2.7 million).
XOR_LIMIT = 200000


class CompareError(Exception):
    pass


def layer_names():
    try:
        root = ElementTree.parse(LAYER_PROPERTIES).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the kit's layer names from {LAYER_PROPERTIES} ({error})")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        number = source.split("@")[0].split("/")[0].strip()
        if number.isdigit():
            names.setdefault(int(number), name.split(".")[0])
    if not all(name in names.values() for name in METAL_STACK):
        raise CompareError(f"{LAYER_PROPERTIES} lacks some of {', '.join(METAL_STACK)}")
    return names


def read_top(path):
    if not Path(path).is_file():
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path}: not a readable GDS ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path}: {len(tops)} top cells, expected one")
    return layout, tops[0]


def trans_key(trans):
    return (trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y)


class Hierarchy:
    """Content digests and flat shape counts of every cell under the top,
    per GDS layer number. The digests ignore cell names, so two cells with
    the same shapes and placements have the same digest in either file."""

    def __init__(self, path):
        self.layout, self.top = read_top(path)
        self.datatypes = collections.defaultdict(list)
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.datatypes[info.layer].append((info.datatype, index))
        self.digests = {}
        self.counts = {}
        below = set(self.top.called_cells()) | {self.top.cell_index()}
        for cell_index in self.layout.each_cell_bottom_up():
            if cell_index in below:
                self.summarize(self.layout.cell(cell_index))

    def own_shapes(self, cell, number):
        for datatype, index in self.datatypes[number]:
            for shape in cell.shapes(index).each(SHAPE_FLAGS):
                yield f"{datatype} {shape.polygon}"

    def summarize(self, cell):
        keys = collections.defaultdict(list)
        counts = collections.Counter()
        for number in self.datatypes:
            keys[number] = list(self.own_shapes(cell, number))
            counts[number] = len(keys[number])

        for instance in cell.each_inst():
            child = instance.cell_index
            if not self.digests[child]:
                continue
            for element in instance.cell_inst.each_cplx_trans():
                placement = repr(trans_key(element))
                for number, digest in self.digests[child].items():
                    keys[number].append(f"{digest} {placement}")
                    counts[number] += self.counts[child][number]

        self.digests[cell.cell_index()] = {}
        for number, entries in keys.items():
            if not entries:
                continue
            entries.sort()
            self.digests[cell.cell_index()][number] = hashlib.blake2b("\n".join(entries).encode(), digest_size=16).hexdigest()
        self.counts[cell.cell_index()] = counts

    def digest(self, number):
        return self.digests[self.top.cell_index()].get(number)

    def count(self, number):
        return self.counts[self.top.cell_index()][number]

    def present(self):
        return {number for number, datatypes in self.datatypes.items()
                if any(not self.top.bbox(index).empty() for _, index in datatypes)}


def transformed(shapes, trans):
    if trans.is_unity():
        return shapes
    moved = {}
    for count, datatype, polygon in shapes.values():
        polygon = polygon.transformed(trans)
        add(moved, datatype, polygon, count)
    return moved


def add(shapes, datatype, polygon, count):
    key = f"{datatype} {polygon}"
    if key in shapes:
        shapes[key][0] += count
    else:
        shapes[key] = [count, datatype, polygon]


def merge(total, shapes, sign):
    for key, (count, datatype, polygon) in shapes.items():
        if key in total:
            total[key][0] += sign * count
        else:
            total[key] = [sign * count, datatype, polygon]


class Difference:
    """Flat shape counts of one layer, after less before. Placements of the
    same content at the same place cancel unflattened, and two cells placed
    at the same place are compared once in their own coordinates. Signed
    counts add up linearly, so the result equals the difference of the two
    flattened layers."""

    def __init__(self, before, after, number):
        self.before = before
        self.after = after
        self.number = number
        self.flat = {}
        self.pairs = {}

    def placements(self, side, cell):
        placed = collections.defaultdict(list)
        for instance in cell.each_inst():
            digest = side.digests[instance.cell_index].get(self.number)
            if digest is None:
                continue
            for element in instance.cell_inst.each_cplx_trans():
                placed[trans_key(element)].append((digest, instance.cell_index, element))
        return placed

    def own(self, side, cell):
        shapes = {}
        for datatype, index in side.datatypes[self.number]:
            for shape in cell.shapes(index).each(SHAPE_FLAGS):
                add(shapes, datatype, shape.polygon, 1)
        return shapes

    def flatten(self, side, cell_index):
        digest = side.digests[cell_index][self.number]
        if digest not in self.flat:
            cell = side.layout.cell(cell_index)
            shapes = self.own(side, cell)
            for entries in self.placements(side, cell).values():
                for _, child, trans in entries:
                    merge(shapes, transformed(self.flatten(side, child), trans), 1)
            self.flat[digest] = shapes
        return self.flat[digest]

    def compare(self, before_index, after_index):
        sides = (self.before, self.after)
        cells = (self.before.layout.cell(before_index), self.after.layout.cell(after_index))
        pair = tuple(side.digests[cell.cell_index()].get(self.number) for side, cell in zip(sides, cells))
        if pair in self.pairs:
            return self.pairs[pair]

        total = {}
        merge(total, self.own(self.after, cells[1]), 1)
        merge(total, self.own(self.before, cells[0]), -1)

        placed = [self.placements(side, cell) for side, cell in zip(sides, cells)]
        for trans in set(placed[0]) | set(placed[1]):
            left = []
            right = list(placed[1].get(trans, []))
            for entry in placed[0].get(trans, []):
                match = next((other for other in right if other[0] == entry[0]), None)
                if match is None:
                    left.append(entry)
                else:
                    right.remove(match)
            for (_, before_child, element), (_, after_child, _) in zip(left, right):
                merge(total, transformed(self.compare(before_child, after_child), element), 1)
            for _, child, element in left[len(right):]:
                merge(total, transformed(self.flatten(self.before, child), element), -1)
            for _, child, element in right[len(left):]:
                merge(total, transformed(self.flatten(self.after, child), element), 1)

        total = {key: entry for key, entry in total.items() if entry[0]}
        self.pairs[pair] = total
        return total


def difference(before, after, number):
    total = Difference(before, after, number).compare(before.top.cell_index(), after.top.cell_index())
    removed = [polygon for count, _, polygon in total.values() for _ in range(max(0, -count))]
    added = [polygon for count, _, polygon in total.values() for _ in range(max(0, count))]
    return removed, added


def xor_area(before, after, number, removed, added):
    # Outside the changed shapes both layers are the union of the same
    # common shapes, so the XOR of the whole layer lies within them.
    window = db.Region()
    for polygon in removed + added:
        window.insert(polygon)
    window.merge()
    layers = []
    for side in (before, after):
        indexes = [index for _, index in side.datatypes[number]]
        shapes = db.RecursiveShapeIterator(side.layout, side.top, indexes, window, True)
        layers.append(db.Region(shapes))
    return ((layers[0] ^ layers[1]) & window).area() * before.layout.dbu ** 2


def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between two layouts, as the mask list of a metal-only change")
    parser.add_argument("--before", required=True, help="released GDS")
    parser.add_argument("--after", required=True, help="changed GDS")
    parser.add_argument("--new-layers", required=True, nargs="+",
                        help="metal and via layers that carry the change, separated by commas or blanks")
    parser.add_argument("--out", required=True, help="layer table (TSV)")
    args = parser.parse_args()

    Path(args.out).unlink(missing_ok=True)
    names = layer_names()
    numbers = {name: number for number, name in names.items()}
    stack = {numbers[name] for name in METAL_STACK}

    new_layers = [name for item in args.new_layers for name in item.replace(",", " ").split()]
    for name in new_layers:
        if name not in numbers:
            raise CompareError(f"--new-layers: {name} is not a layer of the kit")
        if numbers[name] not in stack:
            raise CompareError(f"--new-layers: {name} is not a metal or via layer")
    if not new_layers:
        raise CompareError("--new-layers names no layer")
    allowed = {numbers[name] for name in new_layers}

    before = Hierarchy(args.before)
    after = Hierarchy(args.after)
    if before.top.name != after.top.name:
        raise CompareError(f"top cells differ: {before.top.name} in {args.before}, {after.top.name} in {args.after}")
    if before.layout.dbu != after.layout.dbu:
        raise CompareError(f"database units differ: {before.layout.dbu} and {after.layout.dbu} um")

    def label(number):
        return f"{names[number]} ({number})" if number in names else f"layer {number}"

    rows = []
    masks = []
    failures = []
    for number in sorted(before.present() | after.present()):
        removed, added, area = [], [], "0.000000"
        if before.digest(number) != after.digest(number):
            removed, added = difference(before, after, number)
            if len(removed) + len(added) > XOR_LIMIT:
                area = "-"
            elif removed or added:
                area = f"{xor_area(before, after, number, removed, added):.6f}"
        differs = bool(removed or added)
        rows.append([names.get(number, "-"), number, before.count(number), after.count(number),
                     "yes" if differs else "no", len(removed), len(added), area])
        if not differs:
            continue
        masks.append(number)
        print(f"mask_list: {label(number)} differs, {len(removed)} shapes only before, "
              f"{len(added)} only after, XOR " + (f"{area} um2" if area != "-" else "area not computed"))
        if number not in stack:
            failures.append(f"base layer {label(number)} differs, so the change is not metal-only")
        elif number not in allowed:
            failures.append(f"{label(number)} differs but is not among the new layers")

    with open(args.out, "w") as table:
        table.write("layer\tgds\tshapes_before\tshapes_after\tdiffers\tonly_before\tonly_after\txor_um2\n")
        for row in rows:
            table.write("\t".join(str(field) for field in row) + "\n")

    print(f"mask_list: top cell {before.top.name}, {len(rows)} layers compared flat, text objects not compared")
    print(f"mask list: {' '.join(names.get(number, str(number)) for number in masks) or 'none'}")
    for failure in failures:
        print(f"mask_list: FAIL {failure}")
    if failures:
        return 1
    print("mask_list: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CompareError, OSError, RuntimeError) as error:
        print(f"mask_list: ERROR {error}")
        sys.exit(2)
