import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
LEFS = [
    os.path.join(PLATFORM, "sg13g2_tech.lef"),
    os.path.join(PLATFORM, "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM, "sg13g2_io.lef"),
    os.path.join(PLATFORM, "bondpad_70x70.lef"),
    os.path.join(KIT, "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(PLATFORM, "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
]

# cells that take room without logic: fill, decap and taps
SPACERS = re.compile(r"^sg13g2_(fill|decap)_\d+$|tap", re.IGNORECASE)


def read_masters(paths=LEFS):
    """{name: (width, height, class)} in um, sites as well as cells"""
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = [0.0, 0.0, ""]
            elif name and words[0] == "CLASS" and not masters[name][2]:
                masters[name][2] = words[1]
            elif name and words[0] == "SIZE":
                masters[name][0] = float(words[1])
                masters[name][1] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {name: tuple(value) for name, value in masters.items()}


def read_components(path, masters):
    """(instances, rows box in um): instances as (name, master) pairs"""
    units = 1000.0
    instances = []
    rows = None
    in_components = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] == "ROW":
                width, height = (units * size for size in masters[words[2]][:2])
                x, y = float(words[3]), float(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                x_end = x + count_x * width
                y_end = y + count_y * height
                box = (x, y, x_end, y_end)
                rows = box if rows is None else (min(rows[0], x), min(rows[1], y),
                                                 max(rows[2], x_end), max(rows[3], y_end))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components and words[0] == "-":
                instances.append((words[1], words[2]))
    if rows is not None:
        rows = tuple(value / units for value in rows)
    return instances, rows
