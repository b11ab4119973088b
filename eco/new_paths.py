#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict


def read_paths(path):
    paths = defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["check", "path", "pin", "cell", "arrival_ns", "slack_ns"]:
            raise SystemExit(f"new paths: {path} has the columns {header}")
        for line in table:
            check, number, pin, cell, arrival, slack = line.rstrip("\n").split("\t")
            paths[(check, int(number))].append((pin, cell, float(arrival), float(slack)))
    if not paths:
        raise SystemExit(f"new paths: {path} holds no path")
    return paths


def wire_lengths(layout, names):
    # routed length of each net, from the DEF's wire segments
    text = open(layout).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    lengths = {}
    for statement in section.split(" ;")[:-1]:
        name = statement.split()[1].replace("\\", "")
        if name not in names:
            continue
        total = 0
        for path in re.split(r"\+ ROUTED|NEW", statement)[1:]:
            point = None
            for numbers in re.findall(r"(?<!RECT )\(([^)]*)\)", path):
                values = numbers.split()[:2]
                new = tuple(point[index] if value == "*" else int(value) for index, value in enumerate(values)) \
                    if point else tuple(int(value) for value in values)
                if point:
                    total += abs(new[0] - point[0]) + abs(new[1] - point[1])
                point = new
        lengths[name] = total / scale
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Delay and wire of each path through the spare cells of a change.")
    parser.add_argument("--paths", nargs="+", required=True, help="point tables of eco/new_paths.tcl, one a corner")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--before", required=True, help="the DEF before the change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    spares = set()
    nets = set()
    with open(arguments.edits) as table:
        table.readline()
        for line in table:
            instance, _, net, _ = line.rstrip("\n").split("\t")
            if instance.startswith("spare_"):
                spares.add(instance)
            nets.add(net)
    lengths = wire_lengths(arguments.layout, nets)
    before = wire_lengths(arguments.before, nets)
    missing = sorted(name for name in nets if name not in lengths)
    if missing:
        raise SystemExit(f"new paths: no wires for {', '.join(missing)}")

    rows = []
    for source in arguments.paths:
        corner = re.search(r"paths_(\w+)\.tsv$", source).group(1)
        for (check, _), points in sorted(read_paths(source).items()):
            inside = [index for index, (pin, _, _, _) in enumerate(points) if pin.split("/")[0] in spares]
            if not inside:
                continue
            # from the output of the last cell of 1.3 ahead of the spares to
            # the first pin of 1.3 after them, the endpoint included
            enter = max(inside[0] - 1, 0)
            leave = next((index for index in range(inside[-1] + 1, len(points))
                          if points[index][0].split("/")[0] not in spares), len(points) - 1)
            cells = []
            for pin, cell, _, _ in points[enter + 1:leave]:
                name = pin.split("/")[0]
                if name not in [entry[0] for entry in cells]:
                    cells.append((name, cell))
            delay = points[leave][2] - points[enter][2]
            rows.append((corner, check, points[0][0], points[-1][0], points[enter][0], points[leave][0],
                         " ".join(name for name, _ in cells), f"{delay:.3f}", f"{points[-1][3]:.3f}"))
    unique = sorted(set(rows))
    with open(arguments.out, "w") as table:
        table.write("corner\tcheck\tstart\tend\tleaves_1.3_at\treturns_at\tspares\tspare_delay_ns\tslack_ns\n")
        for row in unique:
            table.write("\t".join(row) + "\n")
        table.write("\nnet\twire_um\tbefore_um\n")
        for name in sorted(lengths):
            table.write(f"{name}\t{lengths[name]:.1f}\t{before.get(name, 0):.1f}\n")
    for corner, check in sorted({(row[0], row[1]) for row in unique}):
        worst = min((row for row in unique if row[:2] == (corner, check)), key=lambda row: float(row[8]))
        longest = max((row for row in unique if row[:2] == (corner, check)), key=lambda row: float(row[7]))
        print(f"{corner} {check}: worst slack {worst[8]} ns ({worst[2]} to {worst[3]}), "
              f"longest spare delay {longest[7]} ns ({longest[4]} to {longest[5]})")
    print(f"wire of the change's nets: {sum(lengths.values()):.0f} um, {sum(before.values()):.0f} um before")


if __name__ == "__main__":
    main()
