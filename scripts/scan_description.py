#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "tests"))
import netlist as reader

CHAINS = 16
PHASE_PINS = ("lnk_d[3]", "lnk_d[1]")
SHIFT_PINS = {"test_mode": 1, "scan_en": 1}
TEST_CLOCK = re.compile(r"create_clock\s+-name\s+clk_test\s+-period\s+([0-9.]+)")
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def parse_function(text):
    # Liberty function as a nested tuple: ("not", a), ("and", a, b), ...
    tokens = TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = either()
            take()
            node = inner
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    return either()


def evaluate(node, values):
    # three values: 0, 1 and None for unknown
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return values(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if None in (left, right) else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if None in (left, right) else 0
    return None if None in (left, right) else left ^ right


class Logic:
    # constant propagation from the ports through combinational cells
    def __init__(self, design, cells, ports):
        self.design = design
        self.cells = cells
        self.ports = ports
        self.values = {}
        self.functions = {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        value = None
        if net in ("1'b0", "1'b1"):
            value = int(net[-1])
        elif net in self.design.ports:
            value = self.ports.get(net)
        elif net in self.design.drivers:
            instance, pin = self.design.drivers[net]
            cell = self.cells.get(self.design.cell_of(instance))
            text = cell.functions.get(pin) if cell is not None and not cell.sequential else None
            if text:
                if text not in self.functions:
                    self.functions[text] = parse_function(text)
                pins = self.design.instances[instance][1]
                value = evaluate(self.functions[text], lambda name: self.net(pins[name][0]) if pins.get(name) else None)
        self.values[net] = value
        return value


def phase_codes(design, cells, problems):
    # the phase pin values at which each group gate passes the shift clock
    gates = {}
    for name in design.instances:
        match = reader.GROUP_GATE.search(name)
        if match:
            gates.setdefault(int(match.group(3)), []).append(name)
    codes = {}
    for group, names in sorted(gates.items()):
        passing = set()
        for values in itertools.product((0, 1), repeat=len(PHASE_PINS)):
            logic = Logic(design, cells, {**SHIFT_PINS, **dict(zip(PHASE_PINS, values))})
            opens = set()
            for name in names:
                pins = design.instances[name][1]
                enable = [logic.net(pins[pin][0]) for pin in ("GATE", "SCE") if pins.get(pin)]
                opens.add(1 if 1 in enable else None if None in enable else 0)
            if opens == {1}:
                passing.add(values)
            elif opens != {0}:
                problems.append(f"group {group}: its gates {', '.join(sorted(names))} do not agree "
                                f"at {dict(zip(PHASE_PINS, values))}")
        if len(passing) != 1:
            problems.append(f"group {group}: the gates pass at {len(passing)} phase codes, not exactly one")
            continue
        codes[group] = passing.pop()
    if len(set(codes.values())) != len(codes):
        problems.append(f"two groups share a phase code: {codes}")
    return codes


def port_of(design, instance, pin):
    nets = design.instances.get(instance, ("", {}))[1].get(pin)
    return nets[0] if nets and nets[0] in design.ports else None


def main():
    parser = argparse.ArgumentParser(description="scan description of the stitched netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", required=True, help="shift-mode constraints, for the test clock")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    test_clock = TEST_CLOCK.search(open(arguments.sdc).read())
    if test_clock is None:
        print(f"SCAN DESCRIPTION ERROR: {arguments.sdc} defines no clk_test")
        return 1
    period = float(test_clock.group(1))
    cells = reader.read_liberty(arguments.liberty)
    design = reader.read_netlist(arguments.netlist, cells)
    tracer = reader.Tracer(design, cells)

    # chains from scan-in to scan-out, each in the group of its clock gates
    problems = []
    chains = []
    for chain in range(CHAINS):
        elements, pad, out_parity = reader.trace_chain(tracer, chain, problems)
        if pad is None:
            continue
        groups = {element.group for element in elements}
        if len(groups) != 1 or None in groups:
            problems.append(f"chain {chain}: cells in groups {sorted(groups, key=str)}")
            continue
        scan_in = port_of(design, f"u_pad_lnk_d_{2 * chain}", "pad")
        scan_out = port_of(design, f"u_pad_out_d_{pad}", "pad")
        if scan_in is None or scan_out is None:
            problems.append(f"chain {chain}: no port on its scan-in or scan-out pad")
            continue
        chains.append({"chain": chain, "group": groups.pop(), "in": scan_in, "out": scan_out,
                       "elements": elements, "out_parity": elements[-1].parity ^ out_parity})

    codes = phase_codes(design, cells, problems)
    missing = sorted({entry["group"] for entry in chains} - set(codes))
    if missing:
        problems.append(f"groups {missing} have no clock gate")
    if not codes:
        problems.append("no scan-group clock gates")
    if problems:
        for problem in problems:
            print(f"SCAN DESCRIPTION ERROR: {problem}")
        return 1

    # Group g's gates pass the edge that ends the test-clock cycle whose
    # phase is g's code, and the tester gives the codes in group order.
    shift_period = period * len(codes)
    lengths = [sum(element.kind == "flop" for element in entry["elements"]) for entry in chains]
    polarity = ("true", "inverted")
    with open(arguments.out, "w") as text:
        text.write(f"# scan description of {design.top} from {os.path.basename(arguments.netlist)}\n")
        text.write("# shift mode holds test_mode and scan_en at 1 and clocks clk_core with the test clock\n")
        text.write(f"# lengths {min(lengths)} to {max(lengths)} flops, {max(lengths) / min(lengths) - 1:.1%} apart\n")
        text.write("setting\tvalue\n")
        text.write(f"test_period_ns\t{period:g}\n")
        text.write(f"shift_period_ns\t{shift_period:g}\n")
        text.write(f"shift_mhz\t{1000.0 / shift_period:g}\n")
        text.write(f"stagger_ns\t{period:g}\n")
        text.write("phase_pins\t" + ",".join(PHASE_PINS) + "\n")

        text.write("\n# a group shifts on the edge that ends the test-clock cycle with its phase code\n")
        text.write("group\t" + "\t".join(PHASE_PINS) + "\tedge_ns\tchains\n")
        for group in sorted(codes):
            members = ",".join(str(entry["chain"]) for entry in chains if entry["group"] == group)
            bits = "\t".join(str(bit) for bit in codes[group])
            text.write(f"{group}\t{bits}\t{period * group:g}\t{members}\n")

        text.write("\nchain\tgroup\tscan_in\tscan_out\tflops\tlockup_latches\tscan_out_polarity\n")
        for entry, length in zip(chains, lengths):
            latches = len(entry["elements"]) - length
            text.write(f"{entry['chain']}\t{entry['group']}\t{entry['in']}\t{entry['out']}\t{length}\t{latches}\t"
                       f"{polarity[entry['out_parity']]}\n")

        text.write("\n# cells from scan-in to scan-out; stage counts the flops from 0 at scan-in, and the\n")
        text.write("# polarity is that of the cell's stored bit against the bit shifted in\n")
        text.write("chain\telement\tstage\tkind\tinstance\tpolarity\n")
        for entry in chains:
            stage = 0
            for index, element in enumerate(entry["elements"]):
                place = "-"
                if element.kind == "flop":
                    place = stage
                    stage += 1
                text.write(f"{entry['chain']}\t{index}\t{place}\t{element.kind}\t{element.name}\t"
                           f"{polarity[element.parity]}\n")
    print(f"scan description: {sum(lengths)} flops in {len(chains)} chains, groups "
          + ", ".join(f"{group} at {''.join(map(str, code))}" for group, code in sorted(codes.items()))
          + f", written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
