#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# each mutant of the data-loss flags as one text substitution in the
# patched RTL: the file, the text and its replacement
MUTANTS = {
    "trunc_set_stuck": ("rtl/regfile.sv", "trunc_seen <= trunc_seen || truncating;", "trunc_seen <= trunc_seen;"),
    "trunc_set_inverted": ("rtl/regfile.sv", "trunc_seen <= trunc_seen || truncating;",
                           "trunc_seen <= trunc_seen || !truncating;"),
    "trunc_clear_stuck": ("rtl/regfile.sv", "    end else if (stats_clear) begin\n      trunc_seen <= 1'b0;",
                          "    end else if (stats_clear) begin\n      trunc_seen <= trunc_seen;"),
    "drop_set_stuck": ("rtl/regfile.sv", "drop_seen <= drop_seen || ev_dropped;", "drop_seen <= drop_seen;"),
    "drop_set_inverted": ("rtl/regfile.sv", "drop_seen <= drop_seen || ev_dropped;",
                          "drop_seen <= drop_seen || !ev_dropped;"),
    "drop_clear_stuck": ("rtl/regfile.sv", "      trunc_seen <= 1'b0;\n      drop_seen <= 1'b0;\n    end else begin",
                         "      trunc_seen <= 1'b0;\n      drop_seen <= drop_seen;\n    end else begin"),
    "clear_inverted": ("rtl/regfile.sv", "    end else if (stats_clear) begin\n      trunc_seen <= 1'b0;",
                       "    end else if (!stats_clear) begin\n      trunc_seen <= 1'b0;"),
    "bits_swapped": ("rtl/regfile.sv", "2'd0, drop_seen, trunc_seen,", "2'd0, trunc_seen, drop_seen,"),
    "id_bit": ("rtl/dcc_pkg.sv", "CHIP_ID = 32'hDCC0_0003;", "CHIP_ID = 32'hDCC0_0002;"),
}


def main():
    parser = argparse.ArgumentParser(description="Plants one mutant of the data-loss flags in a copy of the RTL.")
    parser.add_argument("--copy", help="project copy whose RTL is changed in place")
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--list", action="store_true", help="print the mutants' names")
    arguments = parser.parse_args()
    if arguments.list:
        print(" ".join(sorted(MUTANTS)))
        return 0
    if not arguments.copy or not arguments.mutant:
        parser.error("--copy and --mutant are needed")
    name, old, new = MUTANTS[arguments.mutant]
    path = Path(arguments.copy) / name
    text = path.read_text()
    if text.count(old) != 1:
        print(f"flag mutants: {arguments.mutant} finds its text {text.count(old)} times in {path}")
        return 2
    path.write_text(text.replace(old, new))
    print(f"{arguments.mutant} planted in {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
