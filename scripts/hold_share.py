#!/usr/bin/env python3
import argparse
import re
import sys

from def_cells import SPACERS, read_components, read_masters


def main():
    parser = argparse.ArgumentParser(description="hold-buffer area over standard-cell area")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pattern", default=r"^hold\d+$", help="names the repair gives its hold buffers")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
    args = parser.parse_args()

    masters = read_masters()
    instances, _ = read_components(args.layout, masters)
    hold_name = re.compile(args.pattern)
    cells = hold = 0.0
    count = 0
    for name, master in instances:
        if master not in masters:
            print(f"hold share: no LEF for {master}")
            return 1
        width, height, kind = masters[master]
        if kind != "CORE" or SPACERS.search(master):
            continue
        cells += width * height
        if hold_name.search(name):
            hold += width * height
            count += 1
    if cells == 0.0:
        print(f"hold share: {args.layout} has no standard cells")
        return 1

    share = 100 * hold / cells
    print(f"hold share: {count} hold buffers, {hold:.0f} of {cells:.0f} um2")
    print(f"FIGURE hold_buffer_share_pct {share:.2f}")
    if share >= args.limit:
        print(f"hold share: FAIL, {share:.2f}% is not under {args.limit}%")
        return 1
    print(f"hold share: pass, under {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
