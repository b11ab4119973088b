#!/usr/bin/env python3
import argparse
import sys


def table(lines, column):
    # row indices of the table whose header holds the column
    header = next(index for index, line in enumerate(lines) if column in line.split("\t"))
    columns = lines[header].split("\t")
    rows = []
    for index in range(header + 1, len(lines)):
        if not lines[index]:
            break
        rows.append(index)
    return columns, rows


def swap_flops(lines, chain):
    columns, rows = table(lines, "instance")
    rows = [index for index in rows if lines[index].split("\t")[0] == str(chain)]
    cells = {index: dict(zip(columns, lines[index].split("\t"))) for index in rows}

    # Two flops two stages apart and of one polarity swap names alone. The
    # flush load gives such flops opposite bits, so the swap shows in
    # every run, whatever the random loads hold.
    flops = [index for index in rows if cells[index]["kind"] == "flop"]
    for first, second in zip(flops[len(flops) // 3:], flops[len(flops) // 3 + 2:]):
        if cells[first]["polarity"] == cells[second]["polarity"]:
            break
    else:
        return f"chain {chain} has no two flops of one polarity two stages apart"
    names = cells[first]["instance"], cells[second]["instance"]
    for index, name in ((first, names[1]), (second, names[0])):
        cells[index]["instance"] = name
        lines[index] = "\t".join(cells[index][column] for column in columns)
    print(f"placed {names[1]} ahead of {names[0]} in chain {chain}")
    return None


def swap_phases(lines, groups):
    columns, rows = table(lines, "edge_ns")
    pins = [column for column in columns if column not in ("group", "edge_ns", "chains")]
    cells = {lines[index].split("\t")[0]: (index, dict(zip(columns, lines[index].split("\t")))) for index in rows}
    if not all(str(group) in cells for group in groups):
        return f"groups {groups} are not all described"
    (first, one), (second, other) = (cells[str(group)] for group in groups)
    for pin in pins:
        one[pin], other[pin] = other[pin], one[pin]
    lines[first] = "\t".join(one[column] for column in columns)
    lines[second] = "\t".join(other[column] for column in columns)
    print(f"exchanged the phase codes of groups {groups[0]} and {groups[1]}")
    return None


def main():
    parser = argparse.ArgumentParser(description="a scan description with two flops or two phase codes swapped")
    parser.add_argument("--description", required=True)
    parser.add_argument("--chain", type=int, help="swap two flops of this chain")
    parser.add_argument("--groups", type=int, nargs=2, help="swap the phase codes of these groups")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.description).read().split("\n")
    if args.chain is not None:
        problem = swap_flops(lines, args.chain)
    elif args.groups:
        problem = swap_phases(lines, args.groups)
    else:
        problem = "give --chain or --groups"
    if problem:
        print(problem)
        return 1
    open(args.out, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
