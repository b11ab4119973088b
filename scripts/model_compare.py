#!/usr/bin/env python3
import argparse
import sys

HEADER = ["group", "check", "port", "slack_ns", "arrival_ns", "required_ns", "clock_ns", "credit_ns", "startpoint", "endpoint"]
CHECKS = ("setup", "hold")


def read_table(path):
    # worst path of each port, by group and check, in the order of the file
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
            key = tuple(fields[:3])
            if key in rows:
                sys.exit(f"model compare: {path}, line {number}: {' '.join(key)} given twice")
            if fields[3] == "none":
                rows[key] = None
                continue
            try:
                slack, arrival, required, clock, credit = (float(field) for field in fields[3:8])
            except ValueError:
                sys.exit(f"model compare: {path}, line {number}: unread figure in {line.strip()}")
            rows[key] = {"slack": slack, "clock": clock, "credit": credit}
    if not rows:
        sys.exit(f"model compare: {path} holds no port")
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
        faults.append(f"{key[0]} {key[1]}: {key[2]} is in only one of the tables")
    for key in sorted(set(model) & set(flat)):
        if model[key] is None and flat[key] is not None:
            faults.append(f"{key[0]} {key[1]}: {key[2]} is checked in the flat design and not in the model")
        if flat[key] is None and model[key] is not None:
            faults.append(f"{key[0]} {key[1]}: {key[2]} is checked in the model and not in the flat design")

    # A model cannot carry the clock reconvergence credit of a clock path
    # that two of its arcs share inside the chip, so each port is compared
    # on slack less that credit, which the timer writes with the sign of its
    # effect on the required time. Slack itself may only be lower in the
    # model.
    groups = {}
    for key in flat:
        groups.setdefault(key[:2], [])
        if key in model and model[key] is not None and flat[key] is not None:
            groups[key[:2]].append(key[2])
    table = [("group", "check", "model_ns", "model_port", "flat_ns", "flat_port", "difference_ns",
              "largest_arc_difference_ns", "arc_port")]
    compared = 0
    for (group, check), ports in groups.items():
        if not ports:
            faults.append(f"{group} {check}: no port with a constrained path in both designs")
            continue
        worst_model = min(ports, key=lambda port: model[group, check, port]["slack"])
        worst_flat = min(ports, key=lambda port: flat[group, check, port]["slack"])
        largest = None
        for port in ports:
            model_row = model[group, check, port]
            flat_row = flat[group, check, port]
            difference = round(model_row["slack"] - flat_row["slack"], 4)
            arcs = round(difference - abs(model_row["credit"]) + abs(flat_row["credit"]), 4)
            if largest is None or abs(arcs) > abs(largest[0]):
                largest = (arcs, port)
            compared += 1
            figures = (f"{port} model {model_row['slack']:.3f} ns, flat design {flat_row['slack']:.3f} ns, "
                       f"clock reconvergence credit {model_row['credit']:.3f} ns in the model and "
                       f"{flat_row['credit']:.3f} ns flat")
            if abs(arcs) > args.limit:
                faults.append(f"{group} {check}: {figures}, arcs {arcs:+.3f} ns apart, over the {args.limit:.3f} ns limit")
            if difference > args.limit:
                faults.append(f"{group} {check}: {figures}, the model {difference:+.3f} ns optimistic, "
                              f"over the {args.limit:.3f} ns limit")
        model_slack = model[group, check, worst_model]["slack"]
        flat_slack = flat[group, check, worst_flat]["slack"]
        table.append((group, check, f"{model_slack:.3f}", worst_model, f"{flat_slack:.3f}", worst_flat,
                      f"{model_slack - flat_slack:+.3f}", f"{largest[0]:+.3f}", largest[1]))

    # the out_clk edge at its pin, which the output checks take early for
    # setup and late for hold, at the flat design's worst port
    for check, edge in (("setup", "early"), ("hold", "late")):
        ports = groups.get(("output", check), [])
        if ports:
            port = min(ports, key=lambda port: flat["output", check, port]["slack"])
            model_clock = model["output", check, port]["clock"]
            flat_clock = flat["output", check, port]["clock"]
            difference = round(model_clock - flat_clock, 4)
            table.append(("out_clk", f"{edge} edge", f"{model_clock:.3f}", port, f"{flat_clock:.3f}", port,
                          f"{difference:+.3f}", f"{difference:+.3f}", port))
            if abs(difference) > args.limit:
                faults.append(f"out_clk {edge} edge at {port}: model {model_clock:.3f} ns, flat design "
                              f"{flat_clock:.3f} ns, over the {args.limit:.3f} ns limit")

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
    print(f"model check: passed, {compared} port checks with arcs within {args.limit:.3f} ns and no optimism")
    return 0


if __name__ == "__main__":
    sys.exit(main())
