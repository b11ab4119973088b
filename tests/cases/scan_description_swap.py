#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="a scan description with two flops of one chain swapped")
    parser.add_argument("--description", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.description).read().split("\n")
    header = next(index for index, line in enumerate(lines) if "\tinstance\t" in line)
    columns = lines[header].split("\t")
    rows = [index for index in range(header + 1, len(lines))
            if lines[index] and lines[index].split("\t")[0] == str(args.chain)]
    cells = {index: dict(zip(columns, lines[index].split("\t"))) for index in rows}

    # Two flops two stages apart and of one polarity swap names alone. The
    # flush load gives such flops opposite bits, so the swap shows in
    # every run, whatever the random loads hold.
    flops = [index for index in rows if cells[index]["kind"] == "flop"]
    for first, second in zip(flops[len(flops) // 3:], flops[len(flops) // 3 + 2:]):
        if cells[first]["polarity"] == cells[second]["polarity"]:
            break
    else:
        print(f"chain {args.chain} has no two flops of one polarity two stages apart")
        return 1
    names = cells[first]["instance"], cells[second]["instance"]
    for index, name in ((first, names[1]), (second, names[0])):
        cells[index]["instance"] = name
        lines[index] = "\t".join(cells[index][column] for column in columns)
    open(args.out, "w").write("\n".join(lines))
    print(f"placed {names[1]} ahead of {names[0]} in chain {args.chain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
