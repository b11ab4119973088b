#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from check_layout import LEFS, read_lef_sizes

SPARE = re.compile(r"spare_([gc]\d{4})_\w+_\d+$")
COLUMNS = ["cluster", "instance", "cell", "kind", "x_um", "y_um", "orientation"]
KINDS = ["gate", "flop", "clock gate", "tie"]


def kind_of(cell):
    if cell.startswith("sg13g2_tie"):
        return "tie"
    if "gcp" in cell:
        return "clock gate"
    if cell.startswith("sg13g2_sdf"):
        return "flop"
    return "gate"


def read_spares(path):
    # the spare cells of a DEF's components, with their lower-left corners
    spares = {}
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        raise ValueError(f"{path}: no units or no components")
    scale = float(units.group(1))
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(spare_\S+)\s+(\S+)", entry)
        if match is None:
            continue
        name, cell = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        cluster = SPARE.match(name)
        if place is None or cluster is None:
            raise ValueError(f"{path}: spare cell {name} is unplaced or has no cluster in its name")
        spares[name] = {"cluster": cluster.group(1), "instance": name, "cell": cell, "kind": kind_of(cell),
                        "x_um": f"{int(place.group(2)) / scale:.3f}", "y_um": f"{int(place.group(3)) / scale:.3f}",
                        "orientation": place.group(4)}
    return spares


def summary(spares, sizes):
    count, area = defaultdict(int), defaultdict(float)
    for spare in spares.values():
        width, height = sizes[spare["cell"]]
        count[spare["kind"]] += 1
        area[spare["kind"]] += width * height
    clusters = {spare["cluster"] for spare in spares.values()}
    lines = [f"{len(spares)} spare cells in {len(clusters)} clusters "
             f"({sum(1 for name in clusters if name[0] == 'g')} on grid points, "
             f"{sum(1 for name in clusters if name[0] == 'c')} at square centres)",
             f"{'kind':<12}{'cells':>7}{'area um2':>12}"]
    for kind in KINDS:
        lines.append(f"{kind:<12}{count[kind]:>7}{area[kind]:>12.1f}")
    lines.append(f"{'total':<12}{len(spares):>7}{sum(area.values()):>12.1f}")
    return "\n".join(lines)


def write_list(arguments):
    spares = read_spares(arguments.layout)
    if not spares:
        print(f"spare cells: {arguments.layout} has none")
        return 1
    sizes, _ = read_lef_sizes(LEFS)
    columns = COLUMNS
    if arguments.used:
        # after a metal-only change, each spare that it uses with its function
        columns = COLUMNS + ["use"]
        used = read_used(arguments.used)
        for name in sorted(set(used) - set(spares)):
            print(f"spare cells: {name} is used but is no spare cell of {arguments.layout}")
            return 1
        for name, spare in spares.items():
            spare["use"] = used.get(name, "spare")
    with open(arguments.out, "w") as table:
        table.write("\t".join(columns) + "\n")
        for name in sorted(spares):
            table.write("\t".join(spares[name][column] for column in columns) + "\n")
    print(summary(spares, sizes))
    if arguments.used:
        print(f"{len(used)} spare cells used")
    return 0


def read_used(path):
    used = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "function"]:
            raise ValueError(f"{path}: columns {header}, not instance and function")
        for line in table:
            instance, function = line.rstrip("\n").split("\t")
            used[instance] = function
    return used


def check_list(arguments):
    spares = read_spares(arguments.layout)
    listed = {}
    header = None
    with open(arguments.list) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            listed[row.get("instance", "")] = row
    problems = []
    if header not in (COLUMNS, COLUMNS + ["use"]):
        problems.append(f"the list's columns are {header}, not {COLUMNS} with or without use")
    if header == COLUMNS + ["use"]:
        for name, row in listed.items():
            if not row.get("use"):
                problems.append(f"{name} has no use")
    if not spares:
        problems.append(f"{arguments.layout} has no spare cells")
    for name in sorted(set(spares) - set(listed)):
        problems.append(f"{name} of the layout is not listed")
    for name in sorted(set(listed) - set(spares)):
        problems.append(f"{name} is listed but not in the layout")
    for name in sorted(set(spares) & set(listed)):
        for column in COLUMNS:
            if listed[name].get(column) != spares[name][column]:
                problems.append(f"{name}: {column} is {listed[name].get(column)} in the list, "
                                f"{spares[name][column]} in the layout")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{len(listed)} spare cells listed, {len(spares)} in the layout, {len(problems)} differences")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="spare cells of a layout")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("list", help="list every spare cell with its place, and sum them by kind")
    step.add_argument("--def", dest="layout", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--used", help="TSV of the spare cells that a metal-only change uses, with their function")
    step = steps.add_parser("check", help="hold a list of spare cells to a layout")
    step.add_argument("--def", dest="layout", required=True)
    step.add_argument("--list", required=True)
    arguments = parser.parse_args()
    try:
        return {"list": write_list, "check": check_list}[arguments.step](arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"spare cells: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
