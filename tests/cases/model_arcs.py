#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def timing_groups(lines, pin):
    # first and last line of each timing group of the pin
    inside = False
    start = depth = None
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("pin("):
            inside = text.startswith(f'pin("{pin}")')
        elif inside and text == "timing() {":
            start, depth = index, 0
        if start is not None:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                yield start, index
                start = None


def shifted(lines, shift):
    # every number between the quotes of the delay and constraint tables
    table = False
    out = []
    for line in lines:
        text = line.strip()
        if text.split("(")[0] in TABLES:
            table = True
        elif text.split("(")[0].endswith("transition"):
            table = False
        elif table and (text.startswith("values(") or text.startswith('"')):
            line = re.sub(r'"[^"]*"', lambda quoted: NUMBER.sub(
                lambda number: f"{float(number.group()) + shift:.5f}", quoted.group()), line)
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description="a copy of a timing model with the arcs of one pin and type moved or left out")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="setup_rising, hold_rising or rising_edge")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--shift", type=float, help="ns added to every entry of the arcs' tables")
    action.add_argument("--drop", action="store_true", help="leave the arcs out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.liberty).readlines()
    chosen = [(first, last) for first, last in timing_groups(lines, args.pin)
              if f"timing_type : {args.timing_type};" in (line.strip() for line in lines[first:last + 1])]
    if not chosen:
        print(f"model arcs: {args.liberty} has no {args.timing_type} arc on {args.pin}")
        return 1
    for first, last in reversed(chosen):
        lines[first:last + 1] = [] if args.drop else shifted(lines[first:last + 1], args.shift)
    open(args.out, "w").writelines(lines)
    change = "left out" if args.drop else f"moved by {args.shift:+.3f} ns"
    print(f"model arcs: {len(chosen)} {args.timing_type} arcs of {args.pin} {change}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
