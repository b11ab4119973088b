import klayout.db as db

FILLER = 22
TILE = 250.0
SEAL_CLEARANCE = 60.0

# layer: fill square and gap, and what it keeps away from, as (layer,
# datatype, distance); all in um from the kit's filler rules. The metal
# squares are small and close to the wires, because the kit asks 25% of
# every 800 um window and the routed core leaves only narrow gaps.
RULES = {
    "Activ": ((1, FILLER), 3.4, 1.6, [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((26, 0), 1.0),
                                      ((31, 0), 1.0), ((32, 0), 1.0), ((46, 21), 1.5), ((1, 23), 0.0)]),
    "GatPoly": ((5, FILLER), 1.4, 1.1, [((1, 0), 1.1), ((1, FILLER), 1.1), ((5, 0), 1.1), ((6, 0), 1.1),
                                        ((14, 0), 1.1), ((7, 21), 1.1), ((28, 0), 1.1), ((26, 0), 1.1),
                                        ((31, 0), 1.1), ((32, 0), 1.1), ((5, 23), 0.0)]),
    "Metal1": ((8, FILLER), 1.5, 0.6, [((8, 0), 0.5), ((8, 2), 0.5), ((26, 0), 1.0), ((160, 0), 0.0), ((8, 23), 0.0)]),
    "Metal2": ((10, FILLER), 1.5, 0.6, [((10, 0), 0.5), ((10, 2), 0.5), ((26, 0), 1.0), ((160, 0), 0.0), ((10, 23), 0.0)]),
    "Metal3": ((30, FILLER), 1.5, 0.6, [((30, 0), 0.5), ((30, 2), 0.5), ((26, 0), 1.0), ((160, 0), 0.0), ((30, 23), 0.0)]),
    "Metal4": ((50, FILLER), 1.5, 0.6, [((50, 0), 0.5), ((50, 2), 0.5), ((26, 0), 1.0), ((160, 0), 0.0), ((50, 23), 0.0)]),
    "Metal5": ((67, FILLER), 1.5, 0.6, [((67, 0), 0.5), ((67, 2), 0.5), ((26, 0), 1.0), ((160, 0), 0.0), ((67, 23), 0.0)]),
    "TopMetal1": ((126, FILLER), 8.0, 3.0, [((126, 0), 3.0), ((126, 2), 3.0), ((26, 0), 4.9), ((160, 0), 0.0), ((126, 23), 0.0)]),
    "TopMetal2": ((134, FILLER), 8.0, 3.0, [((134, 0), 3.0), ((134, 2), 3.0), ((26, 0), 4.9), ((160, 0), 0.0), ((134, 23), 0.0)]),
}

# Front-end fill stays out of every cell and Metal1 fill out of every cell
# but the filler cells, whose Metal1 is the rails that the grid draws
# again, so that the cells' own shapes need not be read; upper metal fill
# stays out of the macros and pads and keeps its distance from the wires
# and vias.
IN_CELLS = ("Activ", "GatPoly", "Metal1")

# Poly fill also covers each Activ fill square with this end cap, as far as
# its keep-outs allow; the drawn layers alone count for the spacing rules.
END_CAP = 0.18
CELL_DISTANCE = 1.5
FILLER_CELLS = "sg13g2_fill_"
HARD = ("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")


def grid(box, size, gap, dbu):
    """fill squares on a die-wide grid, within box (um)"""
    pitch = size + gap
    left = (box.left // pitch) * pitch
    bottom = (box.bottom // pitch) * pitch
    column = db.Region()
    y = bottom
    while y + size <= box.top:
        if y >= box.bottom:
            column.insert(db.Box(round(left / dbu), round(y / dbu), round((left + size) / dbu), round((y + size) / dbu)))
        y += pitch
    squares = db.Region()
    x = left
    while x + size <= box.right:
        if x >= box.left:
            squares += column.moved(round((x - left) / dbu), 0)
        x += pitch
    return squares


def wiring(top, index, box):
    """the top cell's own wires and its vias; the cells above Metal1 have
    metal only in macros and pads, which fill keeps out of anyway"""
    shapes = top.begin_shapes_rec_touching(index, box)
    shapes.unselect_all_cells()
    shapes.select_cells(top.name)
    shapes.select_cells("VIA_*")
    return shapes


def fill_layout(layout, top):
    dbu = layout.dbu
    die = top.dbbox()
    inner = die.enlarged(-SEAL_CLEARANCE, -SEAL_CLEARANCE)

    cells = db.Region()
    logic = db.Region()
    hard = db.Region()
    for instance in top.each_inst():
        box = instance.bbox()
        name = instance.cell.name
        cells.insert(box)
        if not name.startswith(FILLER_CELLS):
            logic.insert(box)
        if name.startswith(HARD):
            hard.insert(box)
    cells.merge()
    logic.merge()
    hard.merge()

    for name, (target, size, gap, keep_outs) in RULES.items():
        target_index = layout.layer(*target)
        sources = []
        for source, distance in keep_outs:
            index = layout.find_layer(*source)
            if index is not None:
                own = db.Region(top.shapes(index)) if name in IN_CELLS else None
                sources.append((index, own, distance))
        added = 0
        x = inner.left
        while x < inner.right:
            y = inner.bottom
            while y < inner.top:
                tile = db.DBox(x, y, min(x + TILE, inner.right), min(y + TILE, inner.top))
                tile_dbu = db.Box(round(tile.left / dbu), round(tile.bottom / dbu),
                                  round(tile.right / dbu), round(tile.top / dbu))
                reach = tile_dbu.enlarged(round(5.0 / dbu), round(5.0 / dbu))
                region = db.Region(tile_dbu)
                if name in IN_CELLS:
                    kept = logic if name == "Metal1" else cells
                    region -= (kept & db.Region(reach)).sized(round(CELL_DISTANCE / dbu))
                else:
                    region -= hard & db.Region(reach)
                for index, own, distance in sources:
                    if own is not None:
                        shapes = own & db.Region(reach)
                    else:
                        shapes = db.Region(wiring(top, index, reach))
                    region -= shapes.sized(round(distance / dbu)) if distance else shapes
                if name == "GatPoly":
                    caps = db.Region()
                    for index, own, distance in sources:
                        if layout.get_info(index).datatype == FILLER:
                            continue
                        shapes = own & db.Region(reach)
                        caps += shapes.sized(round(distance / dbu)) if distance else shapes
                    allowed = db.Region(tile_dbu) - (cells & db.Region(reach)).sized(round(CELL_DISTANCE / dbu)) - caps
                    covers = activ_fill.inside(db.Region(tile_dbu)).sized(round(END_CAP / dbu)).inside(allowed)
                    top.shapes(target_index).insert(covers)
                    added += covers.count()
                    region -= covers.sized(round(0.8 / dbu))
                squares = grid(tile, size, gap, dbu).inside(region)
                top.shapes(target_index).insert(squares)
                added += squares.count()
                y += TILE
            x += TILE
        print(f"fill: {name}, {added} squares")
        if name == "Activ":
            activ_fill = db.Region(top.shapes(target_index))
