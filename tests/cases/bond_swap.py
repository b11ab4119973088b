#!/usr/bin/env python3
import argparse
import re
import sys

PLACEMENT = re.compile(r"^(\s*-\s+(\S+)\s+\S+\s+\+\s+\w+\s+)(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)(.*)$", re.S)


def main():
    parser = argparse.ArgumentParser(description="a DEF with the places of two bond pads exchanged")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--bond-pads", nargs=2, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.layout).readlines()
    found = {}
    for index, line in enumerate(lines):
        match = PLACEMENT.match(line)
        if match and match.group(2) in args.bond_pads:
            found[match.group(2)] = (index, match)
    if len(found) != 2:
        print(f"bond swap: {args.layout} does not place both of {', '.join(args.bond_pads)}")
        return 1
    (first, one), (second, other) = (found[name] for name in args.bond_pads)
    lines[first] = one.group(1) + other.group(3) + one.group(4)
    lines[second] = other.group(1) + one.group(3) + other.group(4)
    open(args.out, "w").writelines(lines)
    print(f"bond swap: {' and '.join(args.bond_pads)} exchanged, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
