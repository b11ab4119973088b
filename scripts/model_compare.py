#!/usr/bin/env python3
import argparse
import sys

HEADER = ["group", "check", "port", "slack_ns", "arrival_ns", "required_ns", "clock_ns", "credit_ns", "untimed", "startpoint", "endpoint"]
CHECKS = ("setup", "hold")


def read_table(path):
    # worst path of each port group and check, in the order of the file
    rows = {}
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"model compare: {error}")
    with file:
        header = file.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"model compare: {path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or fields[1] not in CHECKS:
                sys.exit(f"model compare: {path}, line {number}: unread row {line.strip()}")
            key = (fields[0], fields[1])
            if key in rows:
                sys.exit(f"model compare: {path}, line {number}: {fields[0]} {fields[1]} given twice")
            untimed = set() if fields[8] == "-" else set(fields[8].split(","))
            if fields[3] == "none":
                rows[key] = {"untimed": untimed, "slack": None}
                continue
            try:
                slack, arrival, required, clock, credit = (float(field) for field in fields[3:8])
            except ValueError:
                sys.exit(f"model compare: {path}, line {number}: unread figure in {line.strip()}")
            rows[key] = {"port": fields[2], "slack": slack, "clock": clock, "credit": credit, "untimed": untimed}
    if not rows:
        sys.exit(f"model compare: {path} holds no port group")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="port table of the model in its board wrapper")
    parser.add_argument("--flat", required=True, help="port table of the flat design")
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ns")
    parser.add_argument("--out", required=True, help="comparison table, TSV")
    args = parser.parse_args()

    model = read_table(args.model)
    flat = read_table(args.flat)
    faults = []
    for key in sorted(set(model) ^ set(flat)):
        faults.append(f"{key[0]} {key[1]} is timed in only one of the tables")
    for key in sorted(set(model) & set(flat)):
        for design, rows in (("model", model), ("flat design", flat)):
            if rows[key]["slack"] is None:
                faults.append(f"{key[0]} {key[1]}: no constrained path in the {design}")
        for port in sorted(model[key]["untimed"] - flat[key]["untimed"]):
            faults.append(f"{key[0]} {key[1]}: {port} is checked in the flat design and not in the model")
        for port in sorted(flat[key]["untimed"] - model[key]["untimed"]):
            faults.append(f"{key[0]} {key[1]}: {port} is checked in the model and not in the flat design")

    # slack of each group, then the out_clk edge at its pin, which the
    # output checks take early for setup and late for hold
    timed = [key for key in flat if key in model and model[key]["slack"] is not None and flat[key]["slack"] is not None]
    lines = [(*key, model[key], flat[key], "slack") for key in timed]
    for check, edge in (("setup", "early"), ("hold", "late")):
        if ("output", check) in timed:
            lines.append(("out_clk", f"{edge} edge", model["output", check], flat["output", check], "clock"))

    # A model cannot carry the clock reconvergence credit of a clock path
    # that two of its arcs share inside the chip, so the arcs are compared on
    # slack less that credit, which the timer writes with the sign of its
    # effect on the required time. Slack itself may only be lower in the model.
    table = [("group", "check", "model_ns", "flat_ns", "difference_ns", "model_credit_ns", "flat_credit_ns",
              "arc_difference_ns", "port")]
    for group, check, model_row, flat_row, figure in lines:
        difference = round(model_row[figure] - flat_row[figure], 4)
        arcs = difference
        credits = ("", "")
        if figure == "slack":
            arcs = round(difference - abs(model_row["credit"]) + abs(flat_row["credit"]), 4)
            credits = (f"{model_row['credit']:.3f}", f"{flat_row['credit']:.3f}")
        ports = model_row["port"] if figure == "slack" else "out_clk"
        if figure == "slack" and model_row["port"] != flat_row["port"]:
            ports += f", flat {flat_row['port']}"
        table.append((group, check, f"{model_row[figure]:.3f}", f"{flat_row[figure]:.3f}", f"{difference:+.3f}",
                      *credits, f"{arcs:+.3f}", ports))
        figures = f"model {model_row[figure]:.3f} ns, flat design {flat_row[figure]:.3f} ns"
        if figure == "slack":
            figures += f", clock reconvergence credit {credits[0]} ns in the model and {credits[1]} ns flat"
        if abs(arcs) > args.limit:
            faults.append(f"{group} {check}: {figures}, arcs {arcs:+.3f} ns apart, over the {args.limit:.3f} ns limit")
        if difference > args.limit:
            faults.append(f"{group} {check}: {figures}, the model {difference:+.3f} ns optimistic, "
                          f"over the {args.limit:.3f} ns limit")

    with open(args.out, "w") as file:
        for row in table:
            file.write("\t".join(row) + "\n")
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    for fault in faults:
        print(f"model check: {fault}")
    if faults:
        print(f"model check: failed, {len(faults)} faults")
        return 1
    print(f"model check: passed, {len(lines)} figures with arcs within {args.limit:.3f} ns and no optimism")
    return 0


if __name__ == "__main__":
    sys.exit(main())
