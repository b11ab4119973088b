#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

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

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
CHAINS = 16
CHAINS_PER_GROUP = 4
BALANCE = 0.05

# spare clusters for metal-only changes
SPARE = re.compile(r"spare_([gc]\d{4})_\w+_\d+$")
SPARE_MIX = {
    "sg13g2_nand2_1": 2, "sg13g2_nand3_1": 1, "sg13g2_nor2_1": 2, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1,
    "sg13g2_inv_1": 2, "sg13g2_buf_2": 1, "sg13g2_buf_4": 1, "sg13g2_xor2_1": 1, "sg13g2_mux2_1": 1,
    "sg13g2_sdfrbp_1": 1, "sg13g2_sdfrbpq_1": 1, "sg13g2_slgcp_1": 1, "sg13g2_tielo": 4, "sg13g2_tiehi": 1,
}
SPARE_PITCH = 250.0
SPARE_CLUSTER_LIMIT = 90
SPARE_ROOT_SHARE = 0.9
SPARE_MOVE_LIMIT = 375.0
SPARE_CHANNEL_GAP = 100.0
SPARE_SAMPLE = 25.0
SPARE_FOUR_NEAR = 350.0
SPARE_NEAR_SHARE = 0.85
SPARE_FOUR_FAR = 600.0
TIE_FANOUT = 8

# side of each signal pad, and supply pads by side
SIGNAL_SIDES = {}
for bit in range(16):
    SIGNAL_SIDES[f"lnk_d_{bit}"] = "west"
    SIGNAL_SIDES[f"lnk_d_{bit + 16}"] = "north"
    SIGNAL_SIDES[f"out_d_{bit}"] = "east"
for name in ("lnk_frame", "lnk_clk"):
    SIGNAL_SIDES[name] = "west"
for name in ("out_frame", "out_busy", "out_clk"):
    SIGNAL_SIDES[name] = "east"
for name in ("clk_core", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "test_mode", "scan_en"):
    SIGNAL_SIDES[name] = "south"
SUPPLY_SIDES = {
    "vdd": {"west": 1, "north": 1, "east": 1, "south": 2},
    "vss": {"west": 1, "north": 1, "east": 1, "south": 2},
    "iovdd": {"west": 1, "north": 0, "east": 1, "south": 1},
    "iovss": {"west": 1, "north": 0, "east": 1, "south": 1},
}
PAD_COUNTS = {"west": 22, "north": 18, "east": 23, "south": 14}

# macro, the edge it sits on or its place, and the side its pins face
MACRO_FACING = {
    "u_stage0": "east", "u_stage1": "east",
    "u_stage2": "south", "u_stage3": "south",
    "u_coef": "south",
    "u_bank0": "north", "u_bank1": "south",
    "u_bank2": "north", "u_bank3": "south",
}


class Report:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def check(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
        return condition


def read_lef_sizes(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        macro, pin, use, boxes = None, None, None, []
        pin_boxes = defaultdict(list)
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and macro is None and len(words) == 2:
                    macro, pin_boxes = "site " + words[1], defaultdict(list)
                elif words[0] == "MACRO" and len(words) == 2:
                    macro, pin_boxes = words[1], defaultdict(list)
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, use = words[1], "SIGNAL"
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "RECT" and pin and use == "SIGNAL":
                    pin_boxes[pin].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro == "site " + words[1]:
                        macro = None
                    elif macro and words[1] == macro:
                        if macro.startswith("RM_IHPSG13") and pin_boxes:
                            pin_edges[macro] = native_edge(sizes[macro], pin_boxes)
                        macro = None
    return sizes, pin_edges


def native_edge(size, pin_boxes):
    width, height = size
    distance = {"south": 0.0, "north": 0.0, "west": 0.0, "east": 0.0}
    for boxes in pin_boxes.values():
        x1, y1, x2, y2 = boxes[0]
        distance["south"] += y1
        distance["north"] += height - y2
        distance["west"] += x1
        distance["east"] += width - x2
    return min(distance, key=distance.get)


# the side that a native edge faces after the DEF orientation
TURNS = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "W": {"south": "east", "north": "west", "west": "south", "east": "north"},
    "E": {"south": "west", "north": "east", "west": "north", "east": "south"},
    "FW": {"south": "west", "north": "east", "west": "south", "east": "north"},
    "FE": {"south": "east", "north": "west", "west": "north", "east": "south"},
}


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups()) if die else None
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count, rows, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count), int(step_x) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, status, int(x) / scale, int(y) / scale, orient)
            else:
                match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
                if match:
                    design["components"][unescape(match.group(1))] = (match.group(2), "UNPLACED", 0, 0, "N")
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                design["pins"][match.group(1)] = re.findall(r"LAYER (\S+)", entry)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" in entry:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if box:
                    design["blockages"].append(("SOFT" in entry, tuple(int(v) / scale for v in box.groups())))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    design["routed_layers"] = set()
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            design["nets"][unescape(match.group(1))] = [
                (unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
    return design


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_of(design, sizes, name):
    master, _, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design, sizes):
    rows = design["rows"]
    x1 = min(row[0] for row in rows)
    y1 = min(row[1] for row in rows)
    x2 = max(row[0] + row[2] * row[3] for row in rows)
    y2 = max(row[1] for row in rows) + sizes["site CoreSite"][1]
    return (x1, y1, x2, y2)


def side_of(box, die):
    x1, y1, x2, y2 = box
    distance = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    return min(distance, key=distance.get)


def check_floorplan(report, design, sizes, pin_edges, settings):
    core = core_box(design, sizes)
    width, height = core[2] - core[0], core[3] - core[1]
    report.check(abs(width - height) <= 1.0, f"core is {width:.2f} x {height:.2f} um, not square")

    cells = macros = 0.0
    for name, (master, _, _, _, _) in design["components"].items():
        if master not in sizes:
            report.check(False, f"{name}: no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_IHPSG13"):
            macros += area
        elif not master.startswith("sg13g2_IOPad") and not master.startswith("sg13g2_Filler") \
                and master != "sg13g2_Corner" and master != "bondpad_70x70" and not master.startswith("sg13g2_fill") \
                and not master.startswith("sg13g2_decap"):
            cells += area
    utilization = 100.0 * (cells + macros) / (width * height)
    pads = sum(1 for master, *_ in design["components"].values() if master.startswith("sg13g2_IOPad"))
    bond_pads = sum(1 for master, *_ in design["components"].values() if master == "bondpad_70x70")
    report.check(bond_pads == pads, f"{bond_pads} bond pads for {pads} pads")
    print(f"utilization {utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {width:.2f} x {height:.2f} um)")
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE}% of {UTILIZATION}%")
    report.check(abs(float(settings.get("utilization", 0)) - UTILIZATION / 100) < 1e-6,
                 f"the flow sizes the core for {settings.get('utilization')}, not {UTILIZATION / 100}")

    # macros: place, facing and spacing
    found = {}
    for name, (master, status, _, _, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13"):
            match = re.match(r".*(u_stage\d|u_coef|u_bank\d)[./]u_macro$", name)
            if report.check(match is not None, f"{name}: a macro that the floorplan does not know"):
                found[match.group(1)] = name
                report.check(status in ("FIXED", "FIRM"), f"{name} is {status}, not fixed")
    for unit, facing in MACRO_FACING.items():
        if not report.check(unit in found, f"{unit}: macro missing"):
            continue
        master, _, _, _, orient = design["components"][found[unit]]
        faces = TURNS.get(orient, {}).get(pin_edges.get(master, ""), "unknown")
        report.check(faces == facing, f"{unit}: pins face {faces} ({orient}), not {facing}")
    if len(found) < len(MACRO_FACING):
        return
    box = {unit: box_of(design, sizes, name) for unit, name in found.items()}
    gap = float(settings["staging_gap"])
    channel = float(settings["bank_channel"])
    report.check(float(settings["staging_gap"]) == 60.0, "the staging gap setting is not 60 um")
    report.check(float(settings["bank_channel"]) == 90.0, "the bank channel setting is not 90 um")
    for unit in ("u_stage0", "u_stage1"):
        report.check(abs(box[unit][0] - core[0]) < 1.0, f"{unit} is not on the west edge of the core")
    for unit in ("u_stage2", "u_stage3"):
        report.check(abs(box[unit][3] - core[3]) < 4.0, f"{unit} is not on the north edge of the core")
    report.check(abs(box["u_stage1"][1] - box["u_stage0"][3] - gap) < 1.0, "the west staging pair is not 60 um apart")
    report.check(abs(box["u_stage3"][0] - box["u_stage2"][2] - gap) < 1.0, "the north staging pair is not 60 um apart")
    for lower, upper in (("u_bank0", "u_bank1"), ("u_bank2", "u_bank3")):
        report.check(abs(box[upper][1] - box[lower][3] - channel) < 1.0, f"{lower} and {upper} do not face a 90 um channel")
    column = {box[unit][0] for unit in ("u_bank0", "u_bank1", "u_bank2", "u_bank3")}
    report.check(len(column) == 1, "the banks do not stand in one column")
    report.check(abs(core[2] - box["u_bank0"][2] - float(settings["framer_band"])) < 1.0,
                 "the bank column does not leave the framer band on the east")
    centre_x = (box["u_coef"][0] + box["u_coef"][2]) / 2
    report.check(box["u_stage0"][2] < centre_x < box["u_bank0"][0] and box["u_coef"][1] >= (core[1] + core[3]) / 2 - 4.0,
                 "the coefficient macro is not in the centre, north of the pipeline")

    # keep-outs: halo free of cells, soft blockage in front of each pin edge
    halo = float(settings["halo"])
    report.check(halo >= 10.0, f"a halo of {halo} um")
    margin = halo - 0.5
    inside = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")) or master not in sizes:
            continue
        cell = box_of(design, sizes, name)
        for unit, macro in box.items():
            if cell[0] < macro[2] + margin and macro[0] - margin < cell[2] and \
                    cell[1] < macro[3] + margin and macro[1] - margin < cell[3]:
                inside.append(f"{name} in the halo of {unit}")
    report.check(not inside, f"{len(inside)} cells in macro halos, first {inside[:3]}")

    # the gap between the pairs holds routes alone
    below, above = box["u_bank1"], box["u_bank2"]
    gap = (below[0], below[3] + halo, below[2], above[1] - halo)
    if gap[3] > gap[1]:
        covered = any(not soft and x1 <= gap[0] + 1.0 and y1 <= gap[1] + 1.0 and x2 >= gap[2] - 1.0
                      and y2 >= gap[3] - 1.0 for soft, (x1, y1, x2, y2) in design["blockages"])
        report.check(covered, "no hard blockage covers the gap between the bank pairs")
    between = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")) or master not in sizes:
            continue
        cell = box_of(design, sizes, name)
        if cell[0] < below[2] and below[0] < cell[2] and cell[1] < above[1] and below[3] < cell[3]:
            between.append(name)
    report.check(not between, f"{len(between)} cells between the bank pairs, first {between[:3]}")

    for unit, macro in box.items():
        facing = MACRO_FACING[unit]
        covered = False
        for soft, (x1, y1, x2, y2) in design["blockages"]:
            if not soft:
                continue
            if facing == "south":
                covered |= abs(y2 - (macro[1] - halo)) < 1.0 and x1 <= macro[0] + 1 and x2 >= macro[2] - 1
            elif facing == "north":
                covered |= abs(y1 - (macro[3] + halo)) < 1.0 and x1 <= macro[0] + 1 and x2 >= macro[2] - 1
            elif facing == "east":
                covered |= abs(x1 - (macro[2] + halo)) < 1.0 and y1 <= macro[1] + 1 and y2 >= macro[3] - 1
        report.check(covered, f"{unit}: no soft blockage in front of its pin edge")


def check_pads(report, design, sizes):
    die = design["die"]
    by_side = defaultdict(list)
    for name, (master, _, x, y, _) in design["components"].items():
        if master.startswith("sg13g2_IOPad"):
            box = box_of(design, sizes, name)
            side = side_of(box, die)
            along = box[1] if side in ("west", "east") else box[0]
            by_side[side].append((along, name[len("u_pad_"):]))
    for side, count in PAD_COUNTS.items():
        report.check(len(by_side[side]) == count, f"{len(by_side[side])} pads on the {side} side, not {count}")
    placed = {}
    for side, pads in by_side.items():
        for index, (_, name) in enumerate(sorted(pads)):
            placed[name] = (side, index, len(pads))
    for name, side in SIGNAL_SIDES.items():
        if report.check(name in placed, f"pad of {name} missing"):
            report.check(placed[name][0] == side, f"{name} is on the {placed[name][0]} side, not {side}")
    for kind, sides in SUPPLY_SIDES.items():
        for side, count in sides.items():
            found = sum(1 for name, where in placed.items() if re.fullmatch(f"{kind}_\\d+", name) and where[0] == side)
            report.check(found == count, f"{found} {kind} pads on the {side} side, not {count}")
    if all(name in placed for name in ("lnk_clk", "lnk_frame", "out_clk", "clk_core")):
        west = placed["lnk_clk"][2]
        report.check({placed["lnk_clk"][1], placed["lnk_frame"][1]} == {west - 1, west - 2},
                     "lnk_clk and lnk_frame are not at the north-west end")
        report.check(abs(placed["out_clk"][1] - (placed["out_clk"][2] - 1) / 2) <= 1, "out_clk is not in the middle of the east side")
        report.check(abs(placed["clk_core"][1] - (placed["clk_core"][2] - 1) / 2) <= 1, "clk_core is not at the centre of the south side")
    for pin, layers in design["pins"].items():
        report.check(layers and all(layer in SIGNAL_LAYERS for layer in layers), f"port {pin} on {layers}, above Metal5")


def check_layers(report, design, settings):
    report.check(settings.get("signal_layers") == "Metal1-Metal5", f"signal layers {settings.get('signal_layers')}")
    above = design["routed_layers"] - set(SIGNAL_LAYERS)
    report.check(not above, f"signal wires on {sorted(above)}")


def check_chains(report, design, path):
    chains = defaultdict(list)
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            fields = dict(zip(header, line.split()))
            fields["instance"] = unescape(fields["instance"])
            chains[int(fields["chain"])].append(fields)
    report.check(sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    pins_of, _ = wiring(design)

    def source(net):
        return source_of(design, net)

    lengths, groups = {}, defaultdict(int)
    flops = {name for name, (master, *_) in design["components"].items() if master.startswith("sg13g2_sdf")}
    chained = set()
    for chain, entries in sorted(chains.items()):
        group = chain // CHAINS_PER_GROUP
        # the scan-in reaches the chain through its AND with scan_en
        gate = f"scan_in_gate_{chain}"
        gate_pins = pins_of.get(gate, {})
        report.check(design["components"].get(gate, ("",))[0].startswith("sg13g2_and2_")
                     and source(gate_pins.get("A")) == (f"u_pad_lnk_d_{2 * chain}", "p2c")
                     and source(gate_pins.get("B")) == ("u_pad_scan_en", "p2c"),
                     f"chain {chain}: {gate} is not an AND of lnk_d[{2 * chain}] with scan_en")
        expected = (gate, "X")
        previous_root = None
        count = 0
        for entry in entries:
            inst = entry["instance"]
            report.check(int(entry["group"]) == group, f"chain {chain}: {inst} in group {entry['group']}")
            if entry["root"] == "lockup":
                report.check(source(pins_of[inst].get("D")) == expected, f"chain {chain}: lockup {inst} does not follow the chain")
                expected = (inst, "Q")
                continue
            report.check(source(pins_of[inst].get("SCD")) == expected, f"chain {chain}: {inst} scan input is not on the chain")
            if previous_root is not None and entry["root"] != previous_root:
                report.check(entries[entries.index(entry) - 1]["root"] == "lockup",
                             f"chain {chain}: no lockup latch where it passes from {previous_root} to {entry['root']}")
            clock = pins_of[inst].get("CLK")
            gate = f"u_core.u_clk_rst.u_gate_{entry['root']}{group}.u_cell"
            direct = pins_of.get(gate, {}).get("GCLK") == clock
            report.check(direct or behind_gate(design, pins_of, clock, gate),
                         f"chain {chain}: {inst} does not hang below {gate}")
            previous_root = entry["root"]
            expected = (inst, "Q")
            chained.add(inst)
            count += 1
        tail = entries[-1]["instance"] if entries else None
        report.check(tail is not None and drives_pad(design, pins_of, tail, f"u_pad_out_d_{chain}"),
                     f"chain {chain}: the tail {tail} is not the out_d[{chain}] register")
        lengths[chain] = count
        groups[group] += count
    report.check(chained == flops, f"{len(flops - chained)} scan flops in no chain")
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        print(f"chains: {shortest} to {longest} flops; groups {dict(groups)}")
        report.check(longest <= (1 + BALANCE) * shortest, f"chain lengths {shortest} to {longest} differ by over 5%")
        report.check(max(groups.values()) <= (1 + BALANCE) * min(groups.values()), f"group sizes {dict(groups)} differ by over 5%")


def wiring(design):
    # the pins of each instance and the driver of each net, read once
    if "wiring" not in design:
        pins_of = defaultdict(dict)
        drivers = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                pins_of[inst][pin] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = (inst, pin)
        design["wiring"] = (pins_of, drivers)
    return design["wiring"]


def source_of(design, net):
    # the net's driver, through repair buffers
    pins_of, drivers = wiring(design)
    for _ in range(32):
        inst, pin = drivers.get(net, (None, None))
        if inst is None or "_buf_" not in design["components"].get(inst, ("",))[0]:
            return (inst, pin)
        net = pins_of[inst].get("A")
    return (None, None)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def channels(macros, gap_limit):
    # the space between two macros that face each other across less than
    # the limit
    found = []
    for lower in macros:
        for upper in macros:
            left, right = max(lower[0], upper[0]), min(lower[2], upper[2])
            if right > left and 0 < upper[1] - lower[3] < gap_limit:
                found.append((left, lower[3], right, upper[1]))
            bottom, top = max(lower[1], upper[1]), min(lower[3], upper[3])
            if top > bottom and 0 < upper[0] - lower[2] < gap_limit:
                found.append((lower[2], bottom, upper[0], top))
    return found


def check_spares(report, design, sizes, settings, chains_path):
    clusters = defaultdict(dict)
    for name, (master, *_) in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if report.check(match is not None, f"{name}: a spare cell without a cluster in its name"):
            clusters[match.group(1)][name] = master
    if not report.check(len(clusters) > 0, "the layout has no spare cells"):
        return
    report.check(len(clusters) <= SPARE_CLUSTER_LIMIT, f"{len(clusters)} spare clusters, over {SPARE_CLUSTER_LIMIT}")
    report.check(float(settings.get("spare_pitch", 0)) == SPARE_PITCH,
                 f"the flow puts spare clusters {settings.get('spare_pitch')} um apart, not {SPARE_PITCH}")
    report.check(float(settings.get("spare_move_limit", SPARE_MOVE_LIMIT + 1)) <= SPARE_MOVE_LIMIT,
                 f"the flow moves a grid point's cluster up to {settings.get('spare_move_limit')} um, "
                 f"over {SPARE_MOVE_LIMIT}")
    report.check(float(settings.get("spare_channel_gap", 0)) >= SPARE_CHANNEL_GAP,
                 f"the flow keeps spare cells out of channels up to {settings.get('spare_channel_gap')} um, "
                 f"not {SPARE_CHANNEL_GAP}")
    area = sum(sizes[master][0] * sizes[master][1] for cells in clusters.values() for master in cells.values())
    print(f"spare cells: {sum(len(cells) for cells in clusters.values())} in {len(clusters)} clusters, {area:.0f} um2")

    # mix of each cluster
    for cluster, cells in sorted(clusters.items()):
        mix = Counter(cells.values())
        differences = [f"{cell} {mix[cell]} of {SPARE_MIX.get(cell, 0)}" for cell in sorted(set(mix) | set(SPARE_MIX))
                       if mix[cell] != SPARE_MIX.get(cell, 0)]
        report.check(not differences, f"spare cluster {cluster} differs from the mix: {', '.join(differences)}")

    # place: outside halos, blockages and channels, fixed, near its grid point
    core = core_box(design, sizes)
    halo = float(settings["halo"])
    macros = [box_of(design, sizes, name) for name, (master, *_) in design["components"].items()
              if master.startswith("RM_IHPSG13")]
    keep_out = [("the halo of a macro", (x1 - halo, y1 - halo, x2 + halo, y2 + halo)) for x1, y1, x2, y2 in macros]
    keep_out += [("a placement blockage", box) for _, box in design["blockages"]]
    keep_out += [("a channel between macros", box) for box in channels(macros, SPARE_CHANNEL_GAP)]
    points = int((core[2] - core[0] - SPARE_PITCH / 2) // SPARE_PITCH) + 1
    first = [core[axis] + SPARE_PITCH / 2 for axis in (0, 1)]
    centres = {}
    for cluster, cells in sorted(clusters.items()):
        boxes = [box_of(design, sizes, name) for name in cells]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centres[cluster] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        loose = [name for name in cells if design["components"][name][1] != "FIXED"]
        report.check(not loose, f"spare cluster {cluster}: {len(loose)} cells not fixed, first {loose[:1]}")
        inside = [what for what, other in keep_out if overlaps(box, other)]
        report.check(not inside, f"spare cluster {cluster} lies in {', '.join(sorted(set(inside)))}")
        column, row = int(cluster[1:3]), int(cluster[3:5])
        if cluster[0] == "g":
            offset, reach, count = 0.0, SPARE_MOVE_LIMIT, points
        else:
            offset, reach, count = SPARE_PITCH / 2, SPARE_PITCH / 4, points - 1
        nominal = (first[0] + column * SPARE_PITCH + offset, first[1] + row * SPARE_PITCH + offset)
        report.check(column < count and row < count and
                     all(abs(centres[cluster][axis] - nominal[axis]) <= reach + 1.0 for axis in (0, 1)),
                     f"spare cluster {cluster} at {centres[cluster][0]:.1f} {centres[cluster][1]:.1f} is more than "
                     f"{reach:.0f} um from its point {nominal[0]:.1f} {nominal[1]:.1f}")
    lost = [f"g{column:02d}{row:02d}" for column in range(points) for row in range(points)
            if f"g{column:02d}{row:02d}" not in clusters]
    report.check(not lost, f"{len(lost)} of the {points * points} grid points have no spare cluster, first {lost[:3]}")

    # reach: the fourth nearest cluster from each point of the rows that
    # spare cells may take
    height = sizes["site CoreSite"][1]
    rows = defaultdict(list)
    for x, y, count, step in design["rows"]:
        rows[round(y, 3)].append((x, x + count * step))
    fourth = []
    y = core[1] + SPARE_SAMPLE / 2
    while y < core[3]:
        row_y = round(core[1] + (y - core[1]) // height * height, 3)
        x = core[0] + SPARE_SAMPLE / 2
        while x < core[2]:
            if any(left <= x < right for left, right in rows.get(row_y, [])) and \
                    not any(other[0] <= x <= other[2] and other[1] <= y <= other[3] for _, other in keep_out):
                distances = sorted(math.hypot(x - cx, y - cy) for cx, cy in centres.values())
                fourth.append(distances[min(3, len(distances) - 1)])
            x += SPARE_SAMPLE
        y += SPARE_SAMPLE
    if report.check(fourth, "no standard-cell rows to sample"):
        near = sum(1 for distance in fourth if distance <= SPARE_FOUR_NEAR) / len(fourth)
        print(f"spare cells: four clusters within {SPARE_FOUR_NEAR:.0f} um of {100 * near:.1f}% of "
              f"{len(fourth)} standard-cell points {SPARE_SAMPLE:.0f} um apart, within {max(fourth):.0f} um "
              f"of every one")
        report.check(max(fourth) <= SPARE_FOUR_FAR, f"a standard-cell point has its fourth spare cluster "
                                                   f"{max(fourth):.0f} um away, over {SPARE_FOUR_FAR:.0f} um")
        report.check(near >= SPARE_NEAR_SHARE, f"four spare clusters lie within {SPARE_FOUR_NEAR:.0f} um of only "
                                               f"{100 * near:.1f}% of the standard-cell points")

    # roots of the other flops by the chain table, for the root of each
    # cluster's gate
    chained = set()
    flop_roots = []
    with open(chains_path) as table:
        header = table.readline().split()
        for line in table:
            entry = dict(zip(header, line.split()))
            name = unescape(entry.get("instance", ""))
            chained.add(name)
            if entry.get("root") in ("core", "link", "spi") and not name.startswith("spare_") \
                    and name in design["components"]:
                box = box_of(design, sizes, name)
                flop_roots.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, entry["root"]))

    # wiring: ties within their fanout, the gate on a group gate of the root
    # most numerous around it and on scan_en, the flops behind it and
    # closed by the first flop
    pins_of, _ = wiring(design)
    scan_enable = ("u_pad_scan_en", "p2c")
    for cluster, cells in sorted(clusters.items()):
        flops = sorted(name for name, master in cells.items() if master.startswith("sg13g2_sdf"))
        gates = [name for name, master in cells.items() if "gcp" in master]
        ties = {name: master for name, master in cells.items() if master.startswith("sg13g2_tie")}
        if not (report.check(flops and len(gates) == 1, f"spare cluster {cluster} lacks its flops or gate")):
            continue
        gate = pins_of[gates[0]]
        group_gate = source_of(design, gate.get("CLK"))[0] or ""
        root = re.fullmatch(r"u_core\.u_clk_rst\.u_gate_(core|link|spi)\d\.u_cell", group_gate)
        if report.check(root is not None, f"spare cluster {cluster}: its gate is clocked from "
                                          f"{group_gate or 'nothing'}, not a group gate"):
            x, y = centres[cluster]
            around = Counter(flop_root for flop_x, flop_y, flop_root in flop_roots
                             if abs(flop_x - x) <= SPARE_PITCH / 2 and abs(flop_y - y) <= SPARE_PITCH / 2)
            most = max(around.values(), default=0)
            report.check(around[root.group(1)] >= SPARE_ROOT_SHARE * most,
                         f"spare cluster {cluster} is on the {root.group(1)} root among flops {dict(around)}")
        report.check(source_of(design, gate.get("SCE")) == scan_enable, f"spare cluster {cluster}: its gate's test "
                                                                         f"enable is not scan_en")
        report.check(source_of(design, gate.get("GATE")) in [(flop, "Q") for flop in flops],
                     f"spare cluster {cluster}: its gate's enable is not the Q of one of its flops")
        for flop in flops:
            pins = pins_of[flop]
            report.check(pins.get("CLK") is not None and pins.get("CLK") == gate.get("GCLK"),
                         f"spare cluster {cluster}: {flop} is not clocked by its cluster's gate")
            report.check(source_of(design, pins.get("SCE")) == scan_enable, f"spare cluster {cluster}: {flop} has no "
                                                                             f"scan enable on scan_en")
            report.check(ties.get(source_of(design, pins.get("D"))[0]) == "sg13g2_tielo" and
                         ties.get(source_of(design, pins.get("RESET_B"))[0]) == "sg13g2_tiehi",
                         f"spare cluster {cluster}: {flop} is not tied to D low and RESET_B high by its cluster")
        for tie in ties:
            net = pins_of[tie].get("L_LO") or pins_of[tie].get("L_HI")
            loads = len(design["nets"].get(net, [])) - 1
            report.check(0 < loads <= TIE_FANOUT, f"spare cluster {cluster}: {tie} drives {loads} loads")

    # flops in the chains
    spare_flops = {name for cells in clusters.values() for name, master in cells.items()
                   if master.startswith("sg13g2_sdf")}
    missing = sorted(spare_flops - chained)
    report.check(not missing, f"{len(missing)} spare flops in no chain, first {missing[:2]}")


def behind_gate(design, pins_of, clock, gate):
    for inst, pins in pins_of.items():
        if pins.get("GCLK") == clock and "gcp" in design["components"].get(inst, ("",))[0]:
            return pins_of.get(gate, {}).get("GCLK") == pins.get("CLK")
    return False


def drives_pad(design, pins_of, inst, pad):
    # through buffers and inverters, since a register reset to one stores
    # the complement
    frontier = [(pins_of[inst].get("Q"), False)]
    for _ in range(16):
        following = []
        for net, inverted in frontier:
            for name, pin in design["nets"].get(net, []):
                master = design["components"].get(name, ("",))[0]
                if (name, pin) == (pad, "c2p"):
                    return True
                if "_buf_" in master and pin == "A":
                    following.append((pins_of[name].get("X"), inverted))
                elif "_inv_" in master and pin == "A":
                    following.append((pins_of[name].get("Y"), not inverted))
        frontier = following
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    report = Report()
    sizes, pin_edges = read_lef_sizes(LEFS)
    settings = read_settings(arguments.settings)
    design = read_def(arguments.layout)
    if not report.check(design["die"] is not None and design["rows"], "the layout has no die or rows"):
        print("\n".join(report.failures))
        return 1
    check_floorplan(report, design, sizes, pin_edges, settings)
    check_pads(report, design, sizes)
    check_layers(report, design, settings)
    check_chains(report, design, arguments.chains)
    check_spares(report, design, sizes, settings, arguments.chains)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"{report.passes} checks passed, {len(report.failures)} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
