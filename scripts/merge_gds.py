#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]

# the same views that the layout was made with
LEFS = [
    os.path.join(PLATFORM, "lef/sg13g2_tech.lef"),
    os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "lef/sg13g2_io.lef"),
    os.path.join(PLATFORM, "lef/bondpad_70x70.lef"),
    os.path.join(KIT, "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(PLATFORM, "lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
]
GDS = [
    os.path.join(KIT, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(KIT, "sg13g2_io/gds/sg13g2_io.gds"),
    os.path.join(PLATFORM, "gds/bondpad_70x70.gds"),
] + [os.path.join(KIT, f"sg13g2_sram/gds/{macro}.gds") for macro in MACROS]

# the SRAM layouts hold empty placeholder cells of their bit kit
ALLOWED_EMPTY = re.compile(r"^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
DRAWING = 0
PR_BOUNDARY = (189, 0)
DEF_FILL_SUFFIX = "_DEF_FILL"


def main():
    parser = argparse.ArgumentParser(description="the routed layout with its cells and seal ring as one GDS")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--seal", required=True, help="seal ring GDS, drawn for the die at the origin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in LEFS + GDS + [args.layout, args.seal]:
        if not os.path.exists(path):
            print(f"merge gds: {path} is missing")
            return 1

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = LEFS
    options.lefdef_config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.layout, options)
    top = layout.top_cell()
    print(f"merge gds: {args.layout} read, top cell {top.name}")

    # the router's fill, flat in the top cell
    for instance in list(top.each_inst()):
        if instance.cell.name == top.name + DEF_FILL_SUFFIX:
            fill = instance.cell_index
            instance.flatten()
            layout.delete_cell(fill)
            print("merge gds: the router's fill drawn in the top cell")

    # cell views from their own GDS; the abstracts from LEF are cleared first
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in GDS:
        layout.read(path)

    # library cells the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name) and cell.cell_index() != top.cell_index())
    if empty:
        print(f"merge gds: no layout for {', '.join(empty[:20])}")
        return 1

    # The port pins are written on the pin datatype alone; the decks read
    # metal on the drawing datatype, so the pins are drawn there as well.
    copied = 0
    for name, number in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1
    print(f"merge gds: {copied} pin shapes drawn on their metal")

    # die outline, so that the density rules count over the whole die
    die = top.bbox()
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(die)

    # seal ring, flat in the top cell
    seal = db.Layout()
    seal.read(args.seal)
    seal_top = seal.top_cell()
    seal_top.flatten(True)
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        target = layout.layer(info.layer, info.datatype)
        top.shapes(target).insert(seal_top.shapes(index))
    print(f"merge gds: seal ring from {args.seal}")

    layout.write(args.out)
    print(f"merge gds: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
