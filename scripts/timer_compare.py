#!/usr/bin/env python3
import argparse
import sys


def read_signoff(path):
    # setup slack by endpoint from sign-off's timing table of one mode and corner
    ends = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                sys.exit(f"timer_compare: {path}: unread slack row {line.strip()}")
            slack = float(fields[4])
            if fields[5] not in ends or slack < ends[fields[5]][0]:
                ends[fields[5]] = (slack, fields[6])
    if not ends:
        sys.exit(f"timer_compare: {path} holds no setup slack")
    return ends


def read_flow(path):
    # setup slack by endpoint from the flow's final timing
    ends = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "slack_ns"]:
            sys.exit(f"timer_compare: {path}: unexpected header {header}")
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"timer_compare: {path}: unread row {line.strip()}")
            slack = float(fields[2])
            if fields[0] not in ends or slack < ends[fields[0]][0]:
                ends[fields[0]] = (slack, fields[1])
    if not ends:
        sys.exit(f"timer_compare: {path} holds no endpoint")
    return ends


def table(title, order, signoff, flow, count):
    print(f"{title}")
    print("rank\tsignoff_ns\tflow_ns\tflow_minus_signoff_ns\tendpoint\tstartpoint")
    for rank, end in enumerate(order[:count], 1):
        print(f"{rank}\t{signoff[end][0]:.3f}\t{flow[end][0]:.3f}\t{flow[end][0] - signoff[end][0]:+.3f}\t{end}\t{signoff[end][1]}")
    print()


def rst_table(signoff, flow, count, name):
    # both rankings side by side, each slack with the other timer's beside it
    by_signoff = sorted(signoff, key=lambda end: signoff[end][0])[:count]
    by_flow = sorted(flow, key=lambda end: flow[end][0])[:count]
    rows = [("rank", "worst by sign-off", "sign-off", name, f"worst by {name}", name, "sign-off")]
    for rank, (left, right) in enumerate(zip(by_signoff, by_flow), 1):
        rows.append((str(rank), f"``{left}``", f"{signoff[left][0]:.3f}", f"{flow[left][0]:.3f}",
                     f"``{right}``", f"{flow[right][0]:.3f}", f"{signoff[right][0]:.3f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sta.tsv of a sign-off timing run")
    parser.add_argument("--flow", required=True, help="endpoint table of the flow's final timing, same mode and corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--rst", action="store_true", help="print one reStructuredText table of both rankings")
    parser.add_argument("--name", default="flow", help="column name of the second timer in the table")
    args = parser.parse_args()

    signoff = read_signoff(args.signoff)
    flow = read_flow(args.flow)
    missing = sorted(set(signoff) ^ set(flow))
    if missing:
        sys.exit(f"timer_compare: {len(missing)} endpoints in only one table, first {missing[0]}")

    if args.rst:
        rst_table(signoff, flow, args.count, args.name)
        return
    table("worst endpoints by sign-off", sorted(signoff, key=lambda end: signoff[end][0]), signoff, flow, args.count)
    table("worst endpoints by the flow", sorted(flow, key=lambda end: flow[end][0]), signoff, flow, args.count)
    differences = [flow[end][0] - signoff[end][0] for end in signoff]
    worst = max(differences, key=abs)
    print(f"endpoints {len(differences)}, worst slack sign-off {min(s for s, _ in signoff.values()):.3f} ns, "
          f"flow {min(s for s, _ in flow.values()):.3f} ns, mean difference {sum(differences) / len(differences):+.3f} ns, "
          f"largest {worst:+.3f} ns")


if __name__ == "__main__":
    main()
