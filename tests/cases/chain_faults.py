#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import netlist as reader


def statement(text, instance):
    match = re.search(r"^\s*\w+\s+" + re.escape(reader.reference(instance)) + r"\s*\(", text, re.M)
    if match is None:
        raise ValueError(f"no instance {instance}")
    return match.start(), text.index(");", match.end()) + 2


def set_pin(text, instance, pin, net):
    start, end = statement(text, instance)
    body = text[start:end]
    pattern = re.compile(r"\." + pin + r"\((\\\S+\s|[^()\s]*)\)")
    if not pattern.search(body):
        raise ValueError(f"{instance} has no pin {pin}")
    body = pattern.sub(lambda _: f".{pin}({reader.reference(net)})", body, count=1)
    return text[:start] + body + text[end:]


def core_run(elements, length, start=1):
    # a place where core flops follow each other with no latch
    for position in range(start, len(elements) - length):
        window = elements[position - 1:position + length + 1]
        if all(e.kind == "flop" and e.root == "core" for e in window):
            return position
    raise ValueError("no run of core flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--fault", choices=["swap", "group", "lockup", "sync_tail"], required=True)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = reader.read_liberty(arguments.liberty)
    design = reader.read_netlist(arguments.netlist, cells)
    tracer = reader.Tracer(design, cells)
    problems = []
    elements, pad, _ = reader.trace_chain(tracer, arguments.chain, problems)
    if problems or pad is None:
        raise SystemExit(f"chain {arguments.chain} does not trace: {problems}")
    with open(arguments.netlist) as stream:
        text = stream.read()

    def q(element):
        return design.pin(element.name, "Q")

    if arguments.fault == "swap":
        # ... P A B N ... becomes ... P B A N ...
        position = core_run(elements, 2, len(elements) // 3)
        previous, first, second, following = elements[position - 1:position + 3]
        text = set_pin(text, second.name, "SCD", q(previous))
        text = set_pin(text, first.name, "SCD", q(second))
        text = set_pin(text, following.name, "SCD", q(first))
        print(f"swapped {first.name} and {second.name} in chain {arguments.chain}")

    elif arguments.fault == "group":
        victim = elements[core_run(elements, 1) + 10]
        other = (victim.group + 1) % 4
        text = set_pin(text, victim.name, "CLK", f"u_core.u_clk_rst.u_gate_core{other}.gated_clk")
        print(f"moved {victim.name} of chain {arguments.chain} to group {other}")

    elif arguments.fault == "lockup":
        position = next(i for i, e in enumerate(elements) if e.kind == "latch")
        latch, following = elements[position:position + 2]
        text = set_pin(text, following.name, "SCD", design.pin(latch.name, "D"))
        text = set_pin(text, latch.name, "D", design.pin(latch.name, "RESET_B"))
        print(f"bypassed {latch.name} in chain {arguments.chain}")

    elif arguments.fault == "sync_tail":
        # ... P S N ... T becomes ... P N ... T S, in the first chain from --chain on that has such an S
        def first_stage(chain_elements):
            return next((i for i, e in enumerate(chain_elements[1:-1], 1)
                         if reader.SYNC_FIRST_STAGE.search(e.name) and e.root == "core"
                         and chain_elements[i - 1].kind == chain_elements[i + 1].kind == "flop"), None)

        position = first_stage(elements)
        for step in range(1, 16):
            if position is not None:
                break
            arguments.chain = (arguments.chain + 1) % 16
            elements, pad, _ = reader.trace_chain(tracer, arguments.chain, problems)
            position = first_stage(elements) if not problems and pad is not None else None
        if position is None:
            raise SystemExit("no chain holds a synchronizer first stage of the core root between two flops")
        previous, stage, following = elements[position - 1:position + 2]
        tail = elements[-1]
        if tail.root != "core":
            raise SystemExit("the tail is not on the core root")
        loads = [(i, p) for i, p in design.loads[q(tail)] if i.startswith("u_pad_out_d_") or
                 any(l[0] == f"u_pad_out_d_{pad}" for l in tracer.forward(design.pin(i, cells[design.cell_of(i)].outputs()[0])))]
        if len(loads) != 1:
            raise SystemExit(f"the tail {tail.name} has {len(loads)} paths to its pad")
        text = set_pin(text, following.name, "SCD", q(previous))
        text = set_pin(text, stage.name, "SCD", q(tail))
        text = set_pin(text, loads[0][0], loads[0][1], q(stage))
        print(f"moved {stage.name} to the end of chain {arguments.chain}")

    with open(arguments.out, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
