#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="spread of the clock arrival over one clock's sinks")
    parser.add_argument("--arrivals", required=True, help="table written by the layout stage")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--limit", type=float, default=0.6, help="largest spread in ns")
    parser.add_argument("--skip-cells", default="", help="cells left out, a regular expression")
    args = parser.parse_args()

    sinks = {}
    with open(args.arrivals, newline="") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["clock"] != args.clock or (args.skip_cells and re.search(args.skip_cells, row["cell"])):
                continue
            sinks.setdefault(row["scene"], []).append((float(row["arrival_ns"]), row["pin"]))

    if not sinks:
        print(f"clock skew: no sink of {args.clock} in {args.arrivals}")
        return 1

    worst = 0.0
    for scene, arrivals in sorted(sinks.items()):
        arrivals.sort()
        spread = arrivals[-1][0] - arrivals[0][0]
        worst = max(worst, spread)
        print(f"clock skew: {args.clock} at {scene}, {len(arrivals)} sinks, "
              f"{arrivals[0][0]:.3f} ns at {arrivals[0][1]} to {arrivals[-1][0]:.3f} ns at {arrivals[-1][1]}, "
              f"spread {spread:.3f} ns")
    print(f"FIGURE clock_skew_{args.clock}_ns {worst:.3f}")
    if worst > args.limit:
        print(f"clock skew: FAIL, {worst:.3f} ns is over {args.limit} ns")
        return 1
    print(f"clock skew: pass, at most {args.limit} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
