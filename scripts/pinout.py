#!/usr/bin/env python3
import argparse
import re
import sys

from def_cells import read_masters

SIDES = ("west", "north", "east", "south")
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
PORT_PIN = re.compile(r"\(\s*PIN\s+(\S+)\s*\)")
PAD_PIN = re.compile(r"\(\s*(u_pad_\S+)\s+pad\s*\)")


def main():
    parser = argparse.ArgumentParser(description="pads of the final layout by side and order")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_masters()
    units = 1000.0
    die = None
    pads = []
    ports = {}
    in_components = False
    for line in open(args.layout):
        port, pad = PORT_PIN.search(line), PAD_PIN.search(line)
        if port and pad:
            ports[pad.group(1)] = port.group(1)
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            die = (float(words[2]) / units, float(words[3]) / units, float(words[6]) / units, float(words[7]) / units)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and words[0] == "-" and words[2].startswith("sg13g2_IOPad"):
            at = words.index("(")
            x, y, orient = float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4]
            width, height, _ = masters[words[2]]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            pads.append((words[1], words[2], x + width / 2, y + height / 2))
    if die is None or not pads:
        print(f"pinout: {args.layout} has no die or no pads")
        return 1

    # side by the nearest die edge; order south to north on the west and
    # east, west to east on the north and south
    placed = {side: [] for side in SIDES}
    for name, cell, x, y in pads:
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        key = y if side in ("west", "east") else x
        placed[side].append((key, name, cell, x, y))

    with open(args.out, "w") as table:
        table.write("side\torder\tpad\tport\tcell\tx_um\ty_um\n")
        for side in SIDES:
            for order, (_, name, cell, x, y) in enumerate(sorted(placed[side]), start=1):
                port = SUPPLIES.get(cell, ports.get(name, "-"))
                table.write(f"{side}\t{order}\t{name}\t{port}\t{cell}\t{x:.2f}\t{y:.2f}\n")
    counts = ", ".join(f"{len(placed[side])} {side}" for side in SIDES)
    print(f"pinout: {len(pads)} pads, {counts}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
