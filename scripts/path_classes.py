#!/usr/bin/env python3
import argparse
import re
import sys

# first match wins
CLASSES = [
    ("scan_data", "func-mode scan data into the scan inputs", lambda s, e, sc, ec: e.endswith("/SCD")),
    ("crossing", "crossings' bounds between clocks", lambda s, e, sc, ec: sc != ec and "-" not in (sc, ec) and "clk_out" not in (sc, ec)),
    ("output", "framer and output registers to the pins", lambda s, e, sc, ec: ec == "clk_out"),
    ("reset", "reset release (recovery)", lambda s, e, sc, ec: e.endswith("/RESET_B")),
    ("mbist", "memory self-test, its BIST pins and compares", lambda s, e, sc, ec: "mbist" in s or "mbist" in e or "_BIST_" in e),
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


PORT_CLOCKS = [(re.compile(r"lnk_(d\[\d+\]|frame)"), "clk_link"), (re.compile(r"spi_(mosi|cs_n)"), "clk_spi"),
               (re.compile(r"out_(d\[\d+\]|frame|busy|clk)"), "clk_out"), (re.compile(r"spi_miso"), "clk_spi")]
CLOCK_PIN = {"A_": "A_CLK", "B_": "B_CLK"}


def clock_of(pin, sinks):
    # the clock of a path's start or end pin, from the register sinks
    if "/" not in pin:
        for pattern, clock in PORT_CLOCKS:
            if pattern.fullmatch(pin):
                return clock
        return "-"
    instance, name = pin.rsplit("/", 1)
    for candidate in (CLOCK_PIN.get(name[:2]), "CLK", "GATE_N", "GATE"):
        if candidate and f"{instance}/{candidate}" in sinks:
            return sinks[f"{instance}/{candidate}"]
    return "-"


def read_sta(path):
    # setup slack of every endpoint, with the clock of every register pin
    sinks, ends = {}, []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                sinks[fields[2]] = fields[1]
            elif fields[0] == "slack" and fields[1] == "max":
                if len(fields) != 7:
                    sys.exit(f"path_classes: {path}: unread slack row {line.strip()}")
                ends.append((float(fields[4]), fields[6], fields[5]))
    if not ends or not sinks:
        sys.exit(f"path_classes: {path} holds no setup slack or no register sink")
    return [(slack, start, end, clock_of(start, sinks), clock_of(end, sinks)) for slack, start, end in ends]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sta", help="sta.tsv of a sign-off timing run, one mode and corner")
    parser.add_argument("--near", type=float, default=0.3, help="slack counted as near, ns")
    args = parser.parse_args()

    classes = {}
    for slack, start, end, start_clock, end_clock in read_sta(args.sta):
        key, label = classify(start, end, start_clock, end_clock)
        entry = classes.setdefault(key, {"label": label, "count": 0, "near": 0, "worst": None})
        entry["count"] += 1
        if slack < args.near:
            entry["near"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end)

    print(f"class\tendpoints\tbelow_{args.near}_ns\tworst_ns\tworst_start\tworst_end")
    for key, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, start, end = entry["worst"]
        print(f"{entry['label']}\t{entry['count']}\t{entry['near']}\t{slack:.3f}\t{start}\t{end}")


if __name__ == "__main__":
    main()
