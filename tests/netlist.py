import re
from collections import defaultdict

TOKEN = re.compile(r'"(?:\\[\s\S]|[^"\\])*"|\\\n|[{}();:,]|[^\s{}();:,"]+')
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False
        self.latch = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
        _parse_library(tokens, cells)
    return cells


def _parse_library(tokens, cells):
    # groups are kept as a stack of (kind, argument); only the cell and
    # pin levels matter here
    stack = []
    cell = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            # one token of value; some macro views leave out the semicolon
            end = position + 2
            value = ""
            if end < len(tokens) and tokens[end] not in (";", "}"):
                value = tokens[end].strip('"')
                end += 1
            if cell is not None:
                if stack and stack[-1][0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                    pin = stack[-1][1]
                    if name == "direction":
                        cell.directions[pin] = value
                    elif name == "function":
                        cell.functions[pin] = value
                elif stack and stack[-1][0] == "cell" and name == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                    cell.sequential = True
            position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        if following == "(":
            end = position + 2
            while tokens[end] != ")":
                end += 1
            argument = " ".join(tokens[position + 2:end]).strip('"')
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                stack.append((name, argument))
                if name == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and name in ("ff", "ff_bank", "statetable"):
                    cell.sequential = True
                elif cell is not None and name in ("latch", "latch_bank"):
                    cell.sequential = True
                    cell.latch = True
                position = end + 2
            else:
                position = end + 2 if after == ";" else end + 1
            continue
        position += 1


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


def reference(name):
    # a name as Verilog text, escaped where it is no plain identifier
    if IDENTIFIER.fullmatch(name):
        return name
    return "\\" + name + " "


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}

    def cell_of(self, instance):
        return self.instances[instance][0]

    def pin(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        return nets[0] if nets else None


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
NET = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*=\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)\s*;", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path, cells):
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^\s*module\s+(\S+)", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module")
    netlist = Netlist(start.group(1))
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                netlist.ports[f"{name}[{bit}]"] = direction
        else:
            netlist.ports[name] = direction
    body = text[start.end():]

    # an assign joins two nets like a buffer
    cells.setdefault("assign", Cell("assign"))
    cells["assign"].directions = {"A": "input", "X": "output"}
    cells["assign"].functions = {"X": "A"}
    for number, (left, right) in enumerate(ASSIGN.findall(body)):
        netlist.instances[f"assign.{number}"] = ("assign", {"A": [unescape(right)], "X": [unescape(left)]})
        netlist.drivers[unescape(left)] = (f"assign.{number}", "X")
        netlist.loads[unescape(right)].append((f"assign.{number}", "A"))
    for cell_name, instance, connections in INSTANCE.findall(body):
        if cell_name in KEYWORDS:
            continue
        instance = unescape(instance)
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            nets = [unescape(net) for net in NET.findall(expression)]
            pins[pin] = nets
        netlist.instances[instance] = (cell_name, pins)
        cell = cells.get(cell_name)
        for pin, nets in pins.items():
            direction = cell.directions.get(pin) if cell else None
            for net in nets:
                if direction == "output":
                    netlist.drivers[net] = (instance, pin)
                else:
                    netlist.loads[net].append((instance, pin))
    return netlist


SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_sync_[A-Za-z0-9_]+(\[\d+\])?\.stage1(\[\d+\])?(\$|$)")
GROUP_GATE = re.compile(r"(^|\.)u_gate_(core|link|spi)(\d+)\.u_cell$")


def single_path(cell):
    # buffer or inverter: one input and one output that follows it
    if cell is None or cell.sequential:
        return None
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], outputs[0], 0
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
        return inputs[0], outputs[0], 1
    return None


# the AND of a scan-in with scan_en ahead of each chain, which passes the
# scan-in in shift
SCAN_IN_GATE = re.compile(r"scan_in_gate_\d+")


def scan_in_gate(cell):
    if cell is None or cell.sequential or cell.functions.get("X", "").replace(" ", "") not in ("A&B", "(A&B)", "A*B", "(A*B)"):
        return None
    return "A", "X", 0


class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells

    def cell(self, instance):
        return self.cells.get(self.netlist.cell_of(instance))

    def is_flop(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.sequential and not cell.latch and not cell.clock_gate

    def is_latch(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.latch and not cell.clock_gate

    def forward(self, net, parity=0, depth=0):
        # loads of a net, through buffers and inverters, with their parity
        found = []
        for instance, pin in self.netlist.loads.get(net, []):
            cell = self.cell(instance)
            path = single_path(cell) if cell is not None and "pad" not in cell.directions else None
            if path is None and pin == "A" and SCAN_IN_GATE.fullmatch(instance):
                path = scan_in_gate(cell)
            if path and pin == path[0] and depth < 64:
                output = self.netlist.pin(instance, path[1])
                if output:
                    found += self.forward(output, parity ^ path[2], depth + 1)
                continue
            found.append((instance, pin, parity))
        return found

    def backward(self, net, parity=0):
        # the driver of a net, through buffers and inverters
        for _ in range(64):
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return None, None, parity
            instance, pin = driver
            path = single_path(self.cell(instance))
            if path is None:
                return instance, pin, parity
            net = self.netlist.pin(instance, path[0])
            parity ^= path[2]
        return None, None, parity

    def clock_gate(self, net):
        # the scan-group gate above a clock pin, through buffers and
        # functional clock gates
        for _ in range(16):
            instance, pin, _ = self.backward(net)
            if instance is None:
                return None
            match = GROUP_GATE.search(instance)
            if match:
                return match.group(2), int(match.group(3)), instance
            cell = self.cell(instance)
            if cell is None or not cell.clock_gate:
                return None
            clock = [p for p in cell.directions if p in ("CLK", "CK", "GATE_CLK")]
            if not clock:
                return None
            net = self.netlist.pin(instance, clock[0])
        return None

    def reset_sources(self, net):
        # flops and ports in the combinational fan-in of a net
        flops, ports, seen = set(), set(), set()
        pending = [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.netlist.ports:
                ports.add(net)
                continue
            driver = self.netlist.drivers.get(net)
            if driver is None:
                continue
            instance, _ = driver
            cell = self.cell(instance)
            if cell is None:
                continue
            if cell.sequential:
                if self.is_flop(instance):
                    flops.add(instance)
                continue
            if not cell.functions:
                continue
            for pin, direction in cell.directions.items():
                if direction == "input":
                    pending += self.netlist.instances[instance][1].get(pin, [])
        return flops, ports


class Element:
    def __init__(self, name, kind, parity, clock):
        self.name = name
        self.kind = kind
        self.parity = parity
        self.root = clock[0] if clock else None
        self.group = clock[1] if clock else None


def trace_chain(tracer, chain, problems):
    # from the scan-in pad to the scan-out pad; parity counts the
    # inversions between scan-in and each element
    netlist = tracer.netlist
    head = f"u_pad_lnk_d_{2 * chain}"
    if head not in netlist.instances:
        problems.append(f"chain {chain}: no pad {head}")
        return [], None, 0
    net = netlist.pin(head, "p2c")
    parity = 0
    elements = []
    seen = set()
    while True:
        loads = tracer.forward(net, parity)
        scan = [(i, p, q) for i, p, q in loads
                if (p == "SCD" and tracer.is_flop(i)) or (p == "D" and tracer.is_latch(i))]
        pads = [(i, q) for i, p, q in loads if i.startswith("u_pad_out_d_") and p == "c2p"]
        if elements and elements[-1].kind == "flop" and pads and not scan:
            pad, out_parity = pads[0]
            return elements, int(pad.rsplit("_", 1)[1]), out_parity
        if len(scan) != 1:
            where = elements[-1].name if elements else head
            if scan:
                problems.append(f"chain {chain}: {where} feeds {len(scan)} scan inputs")
            else:
                problems.append(f"chain {chain}: {where} reaches neither a scan input nor an out_d pad")
            return elements, None, 0
        instance, pin, parity = scan[0]
        if instance in seen:
            problems.append(f"chain {chain}: loop at {instance}")
            return elements, None, 0
        seen.add(instance)
        if tracer.is_flop(instance):
            clock = tracer.clock_gate(netlist.pin(instance, "CLK"))
            elements.append(Element(instance, "flop", parity, clock))
        else:
            clock = tracer.clock_gate(netlist.pin(instance, "GATE_N") or netlist.pin(instance, "GATE"))
            elements.append(Element(instance, "latch", parity, clock))
        net = netlist.pin(instance, "Q")


def read_chain_table(path):
    chains = defaultdict(list)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            fields["instance"] = unescape(fields["instance"])
            chains[int(fields["chain"])].append(fields)
    return chains
