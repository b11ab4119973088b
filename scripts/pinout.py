#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

from def_cells import LEFS, PLATFORM, read_masters

SIDES = ("west", "north", "east", "south")
BOND_PAD_LEF = os.path.join(PLATFORM, "bondpad_70x70.lef")

# A supply pad has no pad pin: its pad is the supply pin of its own kind.
SUPPLY_PINS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss",
               "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
TURNED = ("W", "E", "FW", "FE")

# the bond pad must touch the pad's outer edge
EDGE_TOLERANCE = 1.0


def pad_kinds(paths):
    # subclass of every PAD macro; spacers and corners are no pads
    kinds = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:2] == ["CLASS", "PAD"]:
                kind = words[2] if len(words) > 2 and words[2] != ";" else "-"
                if kind in ("INPUT", "OUTPUT", "INOUT", "POWER"):
                    kinds[name] = kind
                name = None
    return kinds


def statements(lines):
    # one DEF statement at a time, from its leading dash to its semicolon
    text = []
    for line in lines:
        if not text and not line.lstrip().startswith("-"):
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_layout(path):
    sections = {}
    header = {}
    current = None
    opening = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    current = words[0]
                    sections[current] = []
                elif words[0] in ("UNITS", "DIEAREA"):
                    header[words[0]] = words
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            if current != "SPECIALNETS":
                sections[current].append(line)
                continue

            # a supply net is kept to its connections and use, without its
            # wires, and closed where they begin
            if words[0] == "-":
                sections[current].append(line.rstrip().rstrip(";") + " ;")
                opening = True
            elif opening and words[0] == "(":
                sections[current][-1] = sections[current][-1][:-2] + " " + line.strip().rstrip(";") + " ;"
            elif opening and words[:2] == ["+", "USE"]:
                sections[current][-1] = sections[current][-1][:-2] + " " + " ".join(words[:3]) + " ;"
            else:
                opening = False
    return header, sections


def connections(statement):
    # (instance, pin) pairs ahead of the first property
    head = statement.split(" + ")[0]
    return CONNECTION.findall(head)


def main():
    parser = argparse.ArgumentParser(description="every pad of the final layout with its bond pad")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pads", type=int, required=True, help="pads the ring must hold")
    parser.add_argument("--bond-pad", default="bondpad_70x70", help="master of the bond pads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        out.unlink()
    masters = read_masters(LEFS + [BOND_PAD_LEF])
    kinds = pad_kinds(LEFS)
    header, sections = read_layout(args.layout)
    missing = [name for name in ("UNITS", "DIEAREA") if name not in header]
    missing += [name for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") if name not in sections]
    if missing:
        print(f"pinout: {args.layout} has no {', '.join(missing)}")
        return 1
    units = float(header["UNITS"][3])
    die = [float(header["DIEAREA"][index]) / units for index in (2, 3, 6, 7)]

    # pads and bond pads with their boxes
    pads, bonds = [], []
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        name, master = words[1], words[2]
        if master != args.bond_pad and master not in kinds:
            continue
        placed = PLACEMENT.search(statement)
        if placed is None:
            print(f"pinout: {name} is not placed")
            return 1
        width, height, _ = masters[master]
        if placed.group(3) in TURNED:
            width, height = height, width
        x, y = float(placed.group(1)) / units, float(placed.group(2)) / units
        (bonds if master == args.bond_pad else pads).append({"name": name, "cell": master,
                                                              "box": (x, y, x + width, y + height)})

    # port of each signal net, supply of each special net
    ports = {}
    for statement in statements(sections["PINS"]):
        words = statement.split()
        fields = dict(zip(words[2::2], words[3::2]))
        ports[words[1]] = {"net": fields.get("NET", words[1]), "direction": fields.get("DIRECTION", "-").lower()}
    port_of_net = {port["net"]: name for name, port in ports.items()}
    net_of_pin = {}
    for statement in statements(sections["NETS"]):
        for instance, pin in connections(statement):
            net_of_pin[(instance, pin)] = statement.split()[1]
    supply_use = {}
    supply_pins = {}
    for statement in statements(sections["SPECIALNETS"]):
        net = statement.split()[1]
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        supply_use[net] = use.group(1).lower() if use else "-"
        for instance, pin in connections(statement):
            if instance == "*":
                supply_pins[pin] = net
            else:
                net_of_pin[(instance, pin)] = net

    problems = []
    if len(pads) != args.pads:
        problems.append(f"{len(pads)} pads, where the ring holds {args.pads}")

    # signal, side and bond pad of each pad
    rows = {side: [] for side in SIDES}
    taken = {}
    unbonded = []
    for pad in pads:
        name, (x0, y0, x1, y1) = pad["name"], pad["box"]
        if pad["cell"] in SUPPLY_PINS:
            pin = SUPPLY_PINS[pad["cell"]]
            net = net_of_pin.get((name, pin), supply_pins.get(pin))
            signal, direction = net, supply_use.get(net, "-")
        else:
            net = net_of_pin.get((name, "pad"))
            signal = port_of_net.get(net)
            direction = ports[signal]["direction"] if signal else "-"
        if not signal:
            problems.append(f"{name} ({pad['cell']}) has no port or supply net")
            continue
        gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
        side = min(gaps, key=gaps.get)

        # the bond pad lies outside the outer edge and within the pad's width
        found = []
        for bond in bonds:
            b0, c0, b1, c1 = bond["box"]
            if side == "west":
                fits = abs(b1 - x0) <= EDGE_TOLERANCE and c0 >= y0 - EDGE_TOLERANCE and c1 <= y1 + EDGE_TOLERANCE
            elif side == "east":
                fits = abs(b0 - x1) <= EDGE_TOLERANCE and c0 >= y0 - EDGE_TOLERANCE and c1 <= y1 + EDGE_TOLERANCE
            elif side == "south":
                fits = abs(c1 - y0) <= EDGE_TOLERANCE and b0 >= x0 - EDGE_TOLERANCE and b1 <= x1 + EDGE_TOLERANCE
            else:
                fits = abs(c0 - y1) <= EDGE_TOLERANCE and b0 >= x0 - EDGE_TOLERANCE and b1 <= x1 + EDGE_TOLERANCE
            if fits:
                found.append(bond)
        if not found:
            unbonded.append(name)
            continue
        if len(found) > 1:
            problems.append(f"{name} has {len(found)} bond pads: {', '.join(bond['name'] for bond in found)}")
            continue
        bond = found[0]
        taken[bond["name"]] = name
        bond_net = net_of_pin.get((bond["name"], "pad"))
        if bond_net != net:
            problems.append(f"{name} is on {net}, its bond pad {bond['name']} on {bond_net}")
        b0, c0, b1, c1 = bond["box"]
        centre = ((b0 + b1) / 2, (c0 + c1) / 2)
        key = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        rows[side].append((key, name, pad["cell"], signal, direction, centre))
    if unbonded:
        problems.append(f"{len(unbonded)} of {len(pads)} pads have no {args.bond_pad} outside their outer edge: "
                        f"{', '.join(sorted(unbonded)[:6])}{' and more' if len(unbonded) > 6 else ''}")
    stray = sorted(bond["name"] for bond in bonds if bond["name"] not in taken)
    if stray:
        problems.append(f"bond pads beside no pad: {', '.join(stray[:6])}")
    if problems:
        for problem in problems:
            print(f"PINOUT ERROR: {problem}")
        return 1

    # order south to north on the west and east, west to east on the north
    # and south
    with open(out, "w") as table:
        table.write("side\torder\tpad\tcell\tsignal\tdirection\tbond_x_um\tbond_y_um\n")
        for side in SIDES:
            for order, (_, name, cell, signal, direction, (x, y)) in enumerate(sorted(rows[side]), start=1):
                table.write(f"{side}\t{order}\t{name}\t{cell}\t{signal}\t{direction}\t{x:.2f}\t{y:.2f}\n")
    counts = ", ".join(f"{len(rows[side])} {side}" for side in SIDES)
    print(f"pinout: {len(pads)} pads with bond pads, {counts}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
