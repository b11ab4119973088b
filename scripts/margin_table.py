#!/usr/bin/env python3
"""Worst setup and hold slack of each mode and corner from sign-off's path
reports, with the scan-data paths (ending on a scan flop's SCD or SCE pin,
or on a lockup latch, which carries scan data alone) apart from the
functional ones.

The reports hold the worst paths of each path group, so a class that none
of them reaches is printed as such and not guessed.
"""

import argparse
import pathlib
import re
import sys

SCAN_PINS = ("SCD", "SCE")
LOCKUP_PREFIX = "scan_lockup_"


def paths(report):
    text = report.read_text()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        pins = re.findall(r"[v^] (\S+)/(\w+) \(\w+\)\s*$", block.split("data arrival time")[0], re.M)
        if slack is None:
            raise SystemExit(f"error: no slack in a path of {report}")
        pin = pins[-1][1] if pins else ""
        yield start, end, pin, float(slack.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timing", required=True, help="the timing folder of a sign-off run")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    root = pathlib.Path(args.timing)
    rows = []
    for mode in ("func", "shift", "capture"):
        for corner in sorted(path.name for path in (root / mode).iterdir() if path.is_dir()):
            for check in ("setup", "hold"):
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"error: {report} is missing")
                worst = {}
                for start, end, pin, slack in paths(report):
                    scan = pin in SCAN_PINS or end.startswith(LOCKUP_PREFIX)
                    kind = "scan data" if scan else "functional"
                    if kind not in worst or slack < worst[kind][0]:
                        worst[kind] = (slack, start, f"{end}/{pin}" if pin else end)
                if not worst:
                    raise SystemExit(f"error: no path in {report}")
                for kind in ("functional", "scan data"):
                    if kind in worst:
                        slack, start, end = worst[kind]
                        rows.append((mode, corner, check, kind, f"{slack:+.3f}", start, end))
                    else:
                        rows.append((mode, corner, check, kind, "not among the reported paths", "", ""))
    print("\t".join(("label", "mode", "corner", "check", "paths", "slack_ns", "from", "to")))
    for row in rows:
        print("\t".join((args.label,) + row))


if __name__ == "__main__":
    sys.exit(main())
