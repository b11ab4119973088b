#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import netlist as reader

CHAINS = 16
CHAINS_PER_GROUP = 4
BALANCE = 0.05


def root_runs(elements):
    runs = []
    for element in elements:
        if element.kind != "flop":
            continue
        if runs and runs[-1][0] == element.root:
            runs[-1][1] += 1
        else:
            runs.append([element.root, 1])
    return ", ".join(f"{root} {count}" for root, count in runs)


def check_chain(chain, elements, pad, problems, notes):
    group = chain // CHAINS_PER_GROUP
    if pad != chain:
        problems.append(f"chain {chain}: leaves on out_d[{pad}], not out_d[{chain}]")
    previous = None
    latch = None
    for element in elements:
        if element.root is None:
            problems.append(f"chain {chain}: {element.name} is clocked from no scan-group gate")
            continue
        if element.group != group:
            problems.append(f"chain {chain}: {element.name} is in group {element.group}, not {group}")
        if element.kind == "latch":
            if previous is None or latch is not None:
                problems.append(f"chain {chain}: lockup latch {element.name} follows no flop")
            elif element.root != previous.root:
                problems.append(f"chain {chain}: lockup latch {element.name} is clocked on the {element.root} root, "
                                f"after a {previous.root} flop")
            latch = element
            continue
        if previous is not None and element.root != previous.root and latch is None:
            problems.append(f"chain {chain}: no lockup latch between {previous.name} ({previous.root}) "
                            f"and {element.name} ({element.root})")
        if previous is not None and element.root == previous.root and latch is not None:
            notes.append(f"chain {chain}: lockup latch {latch.name} within the {element.root} root")
        if latch is not None and reader.SYNC_FIRST_STAGE.search(previous.name):
            notes.append(f"chain {chain}: synchronizer first stage {previous.name} feeds lockup latch {latch.name}")
        previous = element
        latch = None
    if latch is not None:
        problems.append(f"chain {chain}: ends on lockup latch {latch.name}")
    if previous is not None and reader.SYNC_FIRST_STAGE.search(previous.name):
        problems.append(f"chain {chain}: ends on the synchronizer first stage {previous.name}")


def compare_table(chain, elements, entries, problems):
    traced = [(e.name, "lockup" if e.kind == "latch" else e.root) for e in elements]
    listed = [(entry["instance"], entry["root"]) for entry in entries]
    if traced == listed:
        return
    for position, (seen, expected) in enumerate(zip(traced, listed)):
        if seen != expected:
            problems.append(f"chain {chain}: element {position} is {seen[0]} ({seen[1]}) in the netlist, "
                            f"{expected[0]} ({expected[1]}) in the chain table")
            return
    problems.append(f"chain {chain}: {len(traced)} elements in the netlist, {len(listed)} in the chain table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", help="chain table written by the scan stitching")
    arguments = parser.parse_args()

    try:
        cells = reader.read_liberty(arguments.liberty)
        design = reader.read_netlist(arguments.netlist, cells)
        table = reader.read_chain_table(arguments.chains) if arguments.chains else None
    except (OSError, ValueError) as error:
        print(f"CHAINS ERROR: {error}")
        return 2
    tracer = reader.Tracer(design, cells)

    problems, notes = [], []
    lengths, groups, chained = {}, Counter(), set()
    print(f"{'chain':>5}  {'group':>5}  {'flops':>5}  {'latches':>7}  {'out':>5}  roots")
    for chain in range(CHAINS):
        elements, pad, out_parity = reader.trace_chain(tracer, chain, problems)
        check_chain(chain, elements, pad, problems, notes)
        if table is not None:
            compare_table(chain, elements, table.get(chain, []), problems)
        flops = [e for e in elements if e.kind == "flop"]
        for element in flops:
            if element.name in chained:
                problems.append(f"chain {chain}: {element.name} is in two chains")
            chained.add(element.name)
        lengths[chain] = len(flops)
        groups[chain // CHAINS_PER_GROUP] += len(flops)
        polarity = "inv" if out_parity else "true"
        print(f"{chain:>5}  {chain // CHAINS_PER_GROUP:>5}  {len(flops):>5}  {len(elements) - len(flops):>7}  "
              f"{polarity:>5}  {root_runs(elements)}")
    if table is not None and sorted(table) != list(range(CHAINS)):
        problems.append(f"chain table lists chains {sorted(table)}")

    flops = {name for name in design.instances if tracer.is_flop(name)}
    for name in sorted(flops - chained)[:10]:
        problems.append(f"{name} is in no chain")
    if len(flops - chained) > 10:
        problems.append(f"{len(flops - chained)} flops in no chain in all")

    longest, shortest = max(lengths.values()), min(lengths.values())
    spread = (longest / shortest - 1) if shortest else float("inf")
    print(f"flops {sum(lengths.values())} of {len(flops)}, chains {shortest} to {longest} "
          f"({spread:.1%} apart), groups {', '.join(str(groups[g]) for g in sorted(groups))}")
    if spread > BALANCE:
        problems.append(f"chain lengths {shortest} to {longest} differ by more than {BALANCE:.0%}")

    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"error: {problem}")
    print("CHAINS FAIL" if problems else "CHAINS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
