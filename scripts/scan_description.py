#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests"))
import netlist as reader

CHAINS = 16
CHAINS_PER_GROUP = 4
PHASES = ["00", "01", "11", "10"]
TEST_PERIOD_NS = 10.0


def main():
    parser = argparse.ArgumentParser(description="scan description of the stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = reader.read_liberty(arguments.liberty)
    design = reader.read_netlist(arguments.netlist, cells)
    tracer = reader.Tracer(design, cells)

    problems = []
    summary = []
    order = []
    for chain in range(CHAINS):
        elements, pad, out_parity = reader.trace_chain(tracer, chain, problems)
        if pad != chain:
            problems.append(f"chain {chain} leaves on out_d[{pad}]")
        group = chain // CHAINS_PER_GROUP
        flops = [element for element in elements if element.kind == "flop"]
        summary.append((chain, group, len(flops), len(elements) - len(flops), "inverted" if out_parity else "true"))
        position = 0
        for element in elements:
            if element.kind == "flop":
                order.append((chain, position, element.name, "inverted" if element.parity else "true"))
                position += 1
    if problems:
        for problem in problems:
            print(f"SCAN DESCRIPTION ERROR: {problem}")
        return 1

    with open(arguments.out, "w") as text:
        text.write("# scan description of espanola_dcc, written by scripts/scan_description.py from the stitched netlist\n")
        text.write(f"# shift: test_mode = 1, scan_en = 1, test clock of {TEST_PERIOD_NS:g} ns on clk_core\n")
        text.write("# group g shifts in the test-clock cycle whose phase {lnk_d[3], lnk_d[1]} is its code,\n")
        text.write(f"# so each group shifts every {4 * TEST_PERIOD_NS:g} ns and group g's edge is {TEST_PERIOD_NS:g} * g ns after group 0's\n")
        text.write("chain\tgroup\tphase\tedge_ns\tscan_in\tscan_out\tflops\tlockup_latches\tscan_out_polarity\n")
        for chain, group, flops, latches, polarity in summary:
            text.write(f"{chain}\t{group}\t{PHASES[group]}\t{TEST_PERIOD_NS * group:g}\tlnk_d[{2 * chain}]\tout_d[{chain}]\t{flops}\t{latches}\t{polarity}\n")
        text.write("\n# cells in shift order, position 0 next to scan_in; polarity is that of the cell's stored bit against scan_in\n")
        text.write("chain\tposition\tinstance\tpolarity\n")
        for chain, position, name, polarity in order:
            text.write(f"{chain}\t{position}\t{name}\t{polarity}\n")
    print(f"scan description: {len(order)} flops in {CHAINS} chains, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
