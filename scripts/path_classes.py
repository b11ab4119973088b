#!/usr/bin/env python3
import argparse
import csv
import re
import sys

# first match wins
CLASSES = [
    ("scan_data", "func-mode scan data into a chain head", lambda s, e, sc, ec: e.endswith("/SCD")),
    ("crossing", "crossings' bounds between clocks", lambda s, e, sc, ec: sc != ec and "-" not in (sc, ec) and "clk_out" not in (sc, ec)),
    ("output", "framer and output registers to the pins", lambda s, e, sc, ec: ec == "clk_out"),
    ("reset", "reset release (recovery)", lambda s, e, sc, ec: e.endswith("/RESET_B")),
    ("bank_read", "bank reads to their registers", lambda s, e, sc, ec: re.match(r"u_core\.u_bank\d\.u_macro/", s)),
    ("bank_mux", "bank mux and bank inputs", lambda s, e, sc, ec: "u_evbuf.bank_q" in s or re.match(r"u_core\.u_bank\d\.u_macro/", e)),
    ("stage_read", "staging reads", lambda s, e, sc, ec: re.match(r"u_core\.u_stage\d\.u_macro/", s)),
    ("coef_read", "coefficient reads", lambda s, e, sc, ec: s.startswith("u_core.u_coef.u_macro/")),
    ("macro_input", "staging and coefficient macro inputs", lambda s, e, sc, ec: re.match(r"u_core\.u_(stage\d|coef)\.u_macro/", e)),
    ("multiply", "multiply-compare", lambda s, e, sc, ec: "u_core.u_zs." in s or "u_core.u_zs." in e),
    ("packer", "packer's shifter and pointer loop", lambda s, e, sc, ec: "u_core.u_pack." in s or "u_core.u_pack." in e),
    ("framer", "framer", lambda s, e, sc, ec: "u_core.u_framer." in s or "u_core.u_framer." in e),
    ("regfile", "register file", lambda s, e, sc, ec: "u_core.u_regs." in s or "u_core.u_regs." in e),
]


def classify(start, end, start_clock, end_clock):
    for key, label, test in CLASSES:
        if test(start, end, start_clock, end_clock):
            return key, label
    unit = re.match(r"u_core\.([a-z_]+(\[\d+\])?\.?[a-z_]*)", end)
    name = unit.group(1).split(".")[0] if unit else "top"
    return "other:" + name, "other, ending in " + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="path ends written by flow/path_classes.tcl")
    parser.add_argument("--near", type=float, default=0.3, help="slack counted as near, ns")
    args = parser.parse_args()

    classes = {}
    rows = 0
    with open(args.table) as file:
        reader = csv.DictReader(file, delimiter="\t")
        expected = ["slack_ns", "start", "end", "start_clock", "end_clock"]
        if reader.fieldnames != expected:
            sys.exit(f"path_classes: {args.table}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                slack = float(row["slack_ns"])
            except (TypeError, ValueError):
                sys.exit(f"path_classes: {args.table}: unreadable row {row}")
            key, label = classify(row["start"], row["end"], row["start_clock"], row["end_clock"])
            entry = classes.setdefault(key, {"label": label, "count": 0, "near": 0, "worst": None})
            entry["count"] += 1
            if slack < args.near:
                entry["near"] += 1
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, row["start"], row["end"])
            rows += 1
    if rows == 0:
        sys.exit(f"path_classes: {args.table} holds no path")

    print(f"class\tendpoints\tbelow_{args.near}_ns\tworst_ns\tworst_start\tworst_end")
    for key, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end = entry["worst"]
        print(f"{entry['label']}\t{entry['count']}\t{entry['near']}\t{slack:.3f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
