#!/usr/bin/env python3
import argparse
import json
import re
import sys

ITEM = re.compile(r"(?P<check>[a-z_]+)/(?P<mode>[a-z]+)/(?P<corner>[A-Za-z0-9_]+)")
VALUE = re.compile(r"(?P<slack>-?[0-9.]+(e-?[0-9]+)?) ns \(at least 0\), (?P<path>.*)")


def slacks(path):
    # slack items of a sign-off report, by check, mode and corner
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("slack")
    if check is None:
        sys.exit(f"slack_table: {path} has no slack check")
    found = {}
    for item in check["items"]:
        name = ITEM.fullmatch(item["name"])
        value = VALUE.match(item.get("text", ""))
        if name is None or value is None:
            sys.exit(f"slack_table: {path}: unread item {item['name']}: {item.get('text')}")
        found[(name["check"], name["mode"], name["corner"])] = (float(value["slack"]), value["path"])
    return report.get("figures", {}).get("period_ns"), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of sign-off runs, one column each")
    arguments = parser.parse_args()

    columns = [slacks(path) for path in arguments.reports]
    keys = sorted({key for _, found in columns for key in found}, key=lambda key: (key[1], key[0], key[2]))
    heads = [f"{period} ns" for period, _ in columns]
    print("\t".join(["check", "mode", "corner"] + heads + ["worst path (last column)"]))
    for key in keys:
        cells = []
        for _, found in columns:
            cells.append(f"{found[key][0]:+.3f}" if key in found else "-")
        path = columns[-1][1].get(key, (0, "-"))[1]
        print("\t".join(list(key) + cells + [path]))


if __name__ == "__main__":
    main()
