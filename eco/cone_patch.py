#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

Every net of both netlists is simulated on the same random values of the
sources (ports, register and latch outputs, clock gates, pads and macros,
matched by instance and pin name). An endpoint of the new netlist whose net
differs from the routed netlist's net at the same pin has a changed cone.
That cone is copied cell by cell from the new netlist, down to nets that
the routed netlist already computes, and the endpoint is moved to the copy.
Cells of the routed netlist that then drive nothing are removed.

A net is taken as already computed only where both netlists build it from
the same sources through the same cell functions, buffers and inverter
pairs aside. Equal simulated values alone are not enough: a net that
differs from another only where two rare conditions meet looks equal on
any practical number of random patterns.

The result is a Tcl file of lists for the ECO stage and a summary, and the
equivalence checks of sign-off prove the patched netlist afterwards.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

WIDTH = 32768
# a share of the patterns with biased sources, so that wide AND and OR
# terms are seen both ways
BIASES = [0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.03, 0.97]

MASK = (1 << WIDTH) - 1


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            # the database's form of an escaped name
            token = token[1:].replace("[", "\\[").replace("]", "\\]")
        yield token


class Netlist:
    """A flat gate-level module: ports, cells and the nets on their pins."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.alias = {}
        self.parse(list(tokens(open(path).read())))

    def parse(self, toks):
        position = toks.index("module")
        position = toks.index(";", position) + 1
        widths = {}
        while toks[position] != "endmodule":
            word = toks[position]
            if word in ("input", "output", "inout", "wire"):
                end = toks.index(";", position)
                body = toks[position + 1:end]
                bus = None
                if body and body[0] == "[":
                    bus = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    names = [name] if bus is None else [f"{name}[{bit}]" for bit in range(min(bus), max(bus) + 1)]
                    if bus is not None:
                        widths[name] = bus
                    if word == "input":
                        self.inputs += names
                    elif word == "output":
                        self.outputs += names
                position = end + 1
            elif word == "assign":
                end = toks.index(";", position)
                equal = toks.index("=", position)
                left = self.net(toks[position + 1:equal])
                right = self.net(toks[equal + 1:end])
                self.alias[left] = right
                position = end + 1
            else:
                master = word
                name = toks[position + 1]
                position += 3
                pins = {}
                while toks[position] != ")":
                    if toks[position] == ",":
                        position += 1
                        continue
                    pin = toks[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        if toks[position] == "(":
                            depth += 1
                        elif toks[position] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    expression = toks[start:position]
                    if expression and expression[0] == "{":
                        elements = [[]]
                        for token in expression[1:-1]:
                            if token == ",":
                                elements.append([])
                            else:
                                elements[-1].append(token)
                        for index, element in enumerate(elements):
                            pins[f"{pin}[{len(elements) - 1 - index}]"] = self.net(element)
                    elif expression:
                        pins[pin] = self.net(expression)
                    position += 1
                self.cells[name] = (master, pins)
                position += 2
        self.widths = widths

    @staticmethod
    def net(expression):
        if len(expression) == 1:
            return expression[0]
        if len(expression) == 4 and expression[1] == "[":
            return f"{expression[0]}[{expression[2]}]"
        raise ValueError(f"unsupported net expression {' '.join(expression)}")

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"assign loop at {net}")
        return net


class Library:
    """Pin directions and output functions of the standard cells."""

    def __init__(self, paths, opaque_paths):
        self.cells = {}
        for path in paths:
            self.read(path, False)
        for path in opaque_paths:
            self.read(path, True)

    def read(self, path, opaque):
        """Reads one Liberty file; an opaque one gives pin directions alone."""
        cell = None
        pin = None
        sequential = False
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                self.cells[cell] = {"inputs": [], "outputs": {}, "clocks": set(), "sequential": opaque, "eval": {}}
                pin = None
                continue
            if cell is None:
                continue
            entry = self.cells[cell]
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                entry["sequential"] = True
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                if match.group(1) == "input":
                    entry["inputs"].append(pin)
                elif match.group(1) == "output":
                    entry["outputs"].setdefault(pin, None)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin in entry["outputs"] and not opaque:
                entry["outputs"][pin] = match.group(1)
            if re.match(r"\s*clock\s*:\s*\"?true", line) and pin:
                entry["clocks"].add(pin)
        for name, entry in self.cells.items():
            if entry["eval"] or entry["sequential"]:
                continue
            for pin, function in entry["outputs"].items():
                if function is None or entry["sequential"] or "IQ" in function or "int_" in function:
                    continue
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b0\b", "0", expression)
                expression = re.sub(r"\b1\b", "MASK", expression)
                entry["eval"][pin] = compile(expression, f"{name}.{pin}", "eval")

    def is_output(self, master, pin):
        outputs = self.cells[master]["outputs"]
        return pin in outputs or pin.split("[")[0] in outputs

    def is_clock(self, master, pin):
        return pin in self.cells[master]["clocks"]

    def combinational(self, master):
        entry = self.cells.get(master)
        return entry is not None and not entry["sequential"] and entry["eval"] and len(entry["eval"]) == len(entry["outputs"])


def source_value(key):
    generator = random.Random(key)
    value = 0
    segment = WIDTH // len(BIASES)
    for index, bias in enumerate(BIASES):
        bits = 0
        if bias == 0.5:
            bits = generator.getrandbits(segment)
        else:
            for bit in range(segment):
                if generator.random() < bias:
                    bits |= 1 << bit
        value |= bits << (index * segment)
    return value


class Simulation:
    """Values of every net of a netlist on the shared random sources."""

    def __init__(self, netlist, library, sources):
        self.netlist = netlist
        self.library = library
        self.values = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if master not in library.cells:
                if pins:
                    raise SystemExit(f"error: no Liberty view of {master} ({name})")
                library.cells[master] = {"inputs": [], "outputs": {}, "clocks": set(), "sequential": True, "eval": {}}
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if library.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            self.values[netlist.resolve(port)] = sources(("port", port))
        for net in ("1'b0", "1'h0"):
            self.values[net] = 0
        for net in ("1'b1", "1'h1"):
            self.values[net] = MASK
        for name, (master, pins) in netlist.cells.items():
            if not library.combinational(master):
                for pin, net in pins.items():
                    if library.is_output(master, pin):
                        self.values[netlist.resolve(net)] = sources(("cell", name, pin))
        self.evaluated = set()
        for name in netlist.cells:
            self.evaluate_cell(name)

    def evaluate_cell(self, name):
        # depth first, each cell after the drivers of its inputs
        state = {}
        stack = [(name, False)]
        while stack:
            name, expanded = stack.pop()
            master, pins = self.netlist.cells[name]
            if not self.library.combinational(master) or state.get(name) == "done" or name in self.evaluated:
                continue
            entry = self.library.cells[master]
            if not expanded:
                if state.get(name) == "open":
                    raise ValueError(f"combinational loop through {name}")
                state[name] = "open"
                stack.append((name, True))
                for pin in entry["inputs"]:
                    net = self.netlist.resolve(pins.get(pin, "1'b0"))
                    driver = self.driver.get(net)
                    if net not in self.values and driver is not None:
                        if state.get(driver[0]) == "open":
                            raise ValueError(f"combinational loop through {driver[0]}")
                        stack.append((driver[0], False))
                continue
            scope = {"MASK": MASK}
            for pin in entry["inputs"]:
                net = self.netlist.resolve(pins.get(pin, "1'b0"))
                scope[pin] = self.values.setdefault(net, 0)
            for pin, code in entry["eval"].items():
                if pin in pins:
                    self.values[self.netlist.resolve(pins[pin])] = eval(code, scope) & MASK
            state[name] = "done"
            self.evaluated.add(name)

    def value(self, net):
        net = self.netlist.resolve(net)
        if net not in self.values:
            self.values[net] = 0
        return self.values[net]


def structure(netlist, library, driver):
    """A key for each net that is equal for nets built alike from the same
    sources; buffers and inverter pairs are looked through."""
    keys = {}
    inputs = set(netlist.resolve(port) for port in netlist.inputs)

    def leaf(net):
        if net in inputs:
            return ("port", net)
        if net not in driver:
            return ("undriven", net)
        cell, pin = driver[net]
        master, pins = netlist.cells[cell]
        if not library.combinational(master):
            return ("source", cell, pin)
        function = library.cells[master]["outputs"][pin]
        if function in ("0", "1"):
            # each tie cell serves one pin, so a constant is never shared
            return ("tie", cell)
        return None

    nets = set(netlist.resolve(net) for _, pins in netlist.cells.values() for net in pins.values())
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in keys:
                stack.pop()
                continue
            key = leaf(net)
            if key is not None:
                keys[net] = key
                stack.pop()
                continue
            cell, pin = driver[net]
            master, pins = netlist.cells[cell]
            inputs_of = [netlist.resolve(pins[name]) for name in library.cells[master]["inputs"] if name in pins]
            waiting = [other for other in inputs_of if other not in keys]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 10 * len(nets):
                    raise ValueError(f"combinational loop near {net}")
                continue
            function = library.cells[master]["outputs"][pin]
            arguments = tuple(keys[other] for other in inputs_of)
            if function == "A":
                key = arguments[0]
            elif function == "!(A)" and arguments[0][0] == "!(A)":
                key = arguments[0][1][0]
            else:
                key = (function, arguments)
            keys[net] = key
            stack.pop()
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views with their functions")
    parser.add_argument("--opaque", nargs="*", default=[], help="pad and macro views, read for pin directions")
    parser.add_argument("--tcl", required=True, help="lists for the ECO stage")
    parser.add_argument("--summary", required=True, help="JSON summary")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    library = Library(args.liberty, args.opaque)
    routed = Netlist(args.routed)
    new = Netlist(args.new)
    cache = {}

    def sources(key):
        if key not in cache:
            cache[key] = source_value(repr(key))
        return cache[key]

    routed_sim = Simulation(routed, library, sources)
    new_sim = Simulation(new, library, sources)

    # routed nets by value, the earliest driver first: a port, a
    # register, a logic gate, then buffers and delay cells
    def rank(net):
        driver = routed_sim.driver.get(net)
        if driver is None:
            return 0
        master = routed.cells[driver[0]][0]
        if not library.combinational(master):
            return 1
        if "dlygate" in master:
            return 4
        if re.match(r"sg13g2_(buf|inv)_", master):
            return 3
        return 2

    clock_nets = set()
    for name, (master, pins) in routed.cells.items():
        for pin in library.cells[master]["clocks"]:
            if pin in pins:
                clock_nets.add(routed.resolve(pins[pin]))
    routed_keys = structure(routed, library, routed_sim.driver)
    new_keys = structure(new, library, new_sim.driver)
    by_structure = {}
    for net in sorted(routed_keys, key=lambda net: (rank(net), net)):
        if net in clock_nets or net.startswith("1'"):
            continue
        by_structure.setdefault(routed_keys[net], net)

    # endpoints of the new netlist and the routed pin that each stands for
    changed = []
    for name, (master, pins) in sorted(new.cells.items()):
        if library.combinational(master):
            continue
        if name not in routed.cells:
            raise SystemExit(f"error: {name} ({master}) of the new netlist has no cell in the routed one")
        routed_pins = routed.cells[name][1]
        for pin, net in sorted(pins.items()):
            if library.is_output(master, pin) or library.is_clock(master, pin):
                continue
            if pin not in routed_pins:
                raise SystemExit(f"error: pin {name}/{pin} is not connected in the routed netlist")
            if new_sim.value(net) != routed_sim.value(routed_pins[pin]):
                changed.append((name, pin, new.resolve(net)))
    for port in new.outputs:
        if new_sim.value(port) != routed_sim.value(port):
            raise SystemExit(f"error: output {port} changed; only cell pins are patched")

    # copy of the changed cones
    created_cells = []
    created_nets = []
    copied = {}

    def build(net):
        net = new.resolve(net)
        if net in copied:
            return copied[net]
        key = new_keys.get(net)
        if key in by_structure:
            copied[net] = by_structure[key]
            return copied[net]
        driver = new_sim.driver.get(net)
        if driver is None:
            raise SystemExit(f"error: net {net} of the new netlist has no driver and no match")
        cell, pin = driver
        master, pins = new.cells[cell]
        if not library.combinational(master):
            raise SystemExit(f"error: {cell}/{pin} ({master}) has no match in the routed netlist")
        index = len(created_cells) + 1
        instance = f"{args.prefix}{index}"
        output = f"{args.prefix}net_{index}"
        copied[net] = output
        created_nets.append(output)
        connections = {pin: output}
        created_cells.append([instance, master, connections, cell])
        for input_pin in library.cells[master]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = build(pins[input_pin])
        return output

    moves = []
    for name, pin, net in changed:
        moves.append([name, pin, build(net)])

    # cells of the routed netlist left without loads
    loads = defaultdict(set)
    for name, (master, pins) in routed.cells.items():
        for pin, net in pins.items():
            if not library.is_output(master, pin):
                loads[routed.resolve(net)].add((name, pin))
    for name, pin, _ in moves:
        loads[routed.resolve(routed.cells[name][1][pin])].discard((name, pin))
    for instance, master, connections, _ in created_cells:
        for pin, net in connections.items():
            if pin in library.cells[master]["inputs"]:
                loads[net].add((instance, pin))
    ports = set(routed.resolve(port) for port in routed.outputs)
    removed = []
    work = [routed.resolve(routed.cells[name][1][pin]) for name, pin, _ in moves]
    while work:
        net = work.pop()
        if loads[net] or net in ports:
            continue
        driver = routed_sim.driver.get(net)
        if driver is None:
            continue
        cell = driver[0]
        master, pins = routed.cells[cell]
        if not library.combinational(master) or cell in removed:
            continue
        entry = library.cells[master]
        if any(loads[routed.resolve(pins[pin])] for pin in entry["outputs"] if pin in pins):
            continue
        removed.append(cell)
        for pin in entry["inputs"]:
            if pin in pins:
                input_net = routed.resolve(pins[pin])
                loads[input_net].discard((cell, pin))
                work.append(input_net)

    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as out:
        out.write("# generated by eco/cone_patch.py from the routed and the resynthesized netlist\n")
        out.write("set eco_new_cells {\n")
        for instance, master, connections, origin in created_cells:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"    {{{instance} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_moves {\n")
        for name, pin, net in moves:
            out.write(f"    {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for cell in removed:
            out.write(f"    {tcl_word(cell)}\n")
        out.write("}\n")

    # nets whose pins the patch changes: those of the new cells, of the
    # moved pins before and after, and of the removed cells
    touched = set()
    for _, master, connections, _ in created_cells:
        touched.update(connections.values())
    for name, pin, net in moves:
        touched.add(routed.resolve(routed.cells[name][1][pin]))
        touched.add(net)
    for cell in removed:
        touched.update(routed.resolve(net) for net in routed.cells[cell][1].values())
    touched = set(net for net in touched if not net.startswith("1'"))

    masters = defaultdict(int)
    for _, master, _, _ in created_cells:
        masters[master] += 1
    registers = sorted(set(name for name, _, _ in moves))
    summary = {
        "endpoints_changed": len(moves),
        "registers_changed": registers,
        "cells_added": len(created_cells),
        "cells_added_by_master": dict(sorted(masters.items())),
        "cells_removed": len(removed),
        "cells_removed_list": removed,
        "nets_touched": len(touched),
        "nets_matched_on_structure": len(by_structure),
        "patterns": WIDTH,
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"cone patch: {len(moves)} endpoints of {len(registers)} cells changed, "
          f"{len(created_cells)} cells to add, {len(removed)} to remove, {len(touched)} nets touched")


if __name__ == "__main__":
    sys.exit(main())
