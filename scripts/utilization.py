#!/usr/bin/env python3
import argparse
import sys

from def_cells import SPACERS, read_components, read_masters


def main():
    parser = argparse.ArgumentParser(description="cells and macros over the core of a layout")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--max", type=float, required=True, help="highest utilization in percent")
    args = parser.parse_args()

    masters = read_masters()
    instances, rows = read_components(args.layout, masters)
    if rows is None or not instances:
        print(f"utilization: {args.layout} has no rows or no cells")
        return 1

    cells = macros = 0.0
    unknown = set()
    for name, master in instances:
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind = masters[master]
        if kind in ("PAD", "COVER", "ENDCAP") or SPACERS.search(master):
            continue
        if kind == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    if unknown:
        print(f"utilization: no LEF for {', '.join(sorted(unknown))}")
        return 1

    core = (rows[2] - rows[0]) * (rows[3] - rows[1])
    utilization = 100 * (cells + macros) / core
    print(f"utilization: cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if utilization > args.max:
        print(f"utilization: FAIL, {utilization:.2f}% is over {args.max}%")
        return 1
    print(f"utilization: pass, at most {args.max}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
