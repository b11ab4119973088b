#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("pad_power_mw", "pad"),
]

KINDS = [
    "clock tree buffers and inverters",
    "clock gates",
    "lockup latches",
    "flops",
    "hold and repair buffers",
    "other logic",
    "macros",
    "pads",
    "fill, tap, antenna, tie and bond pads",
]

TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv|delaybuf)")
REPAIR_NAME = re.compile(r"^(hold|rebuffer|fanout|load_slew|max_cap|split|wire)\d+$")
LOGIC_CELL = re.compile(r"^sg13g2_(?!IOPad|Filler|Corner|fill|decap|antenna|tie)[a-z0-9]+_\d+$")
PHYSICAL_CELL = re.compile(r"^(sg13g2_(fill|decap|antenna|tie|corner)|bondpad)|tap", re.IGNORECASE)
SET_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "endmodule"}
FIELDS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"no such file: {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "").strip()


def read_figures(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not valid JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures section")
    for key in [key for key, _ in FIGURES] + ["workload_ns"]:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    return figures


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        raise Failure(f"{path} does not start with the columns {' '.join(FIELDS)}")
    instances = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        columns = line.split("\t")
        if len(columns) != len(FIELDS):
            raise Failure(f"{path} line {number} has {len(columns)} columns, not {len(FIELDS)}")
        try:
            internal, switching, leakage, total = (float(value) for value in columns[2:])
        except ValueError:
            raise Failure(f"{path} line {number} has a power that is not a number")
        instances.append((plain(columns[0]), columns[1], internal, switching, leakage, total))
    if not instances:
        raise Failure(f"{path} lists no instances")
    return instances


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip():
            continue

        # the loop that applies the table closes the file
        if line.startswith("foreach "):
            break
        match = SET_LINE.match(line)
        try:
            density, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            raise Failure(f"{path} line {number} is not an activity setting: {line[:120]}")
        if density < 0 or not 0 <= duty <= 1:
            raise Failure(f"{path} line {number} has density {density} and duty {duty}")
        activity[plain(match.group(1))] = (density, duty)
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    pins = {}
    net_pins = defaultdict(list)
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        instance = plain(match.group(2))
        connections = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            net = plain(net)
            connections[pin] = net
            net_pins[net].append(f"{instance}.{pin}")
        pins[instance] = connections
    if not pins:
        raise Failure(f"{path} has no cell instances")
    return pins, net_pins


class Activity:
    def __init__(self, table, pins, net_pins):
        self.table = table
        self.pins = pins
        self.net_pins = net_pins

    def net(self, net):
        if net in self.table:
            return self.table[net]
        for pin in self.net_pins.get(net, ()):
            if pin in self.table:
                return self.table[pin]
        constant = re.fullmatch(r"1'b([01])", net)
        if constant:
            return (0.0, float(constant.group(1)))
        return None

    def pin(self, instance, pin):
        key = f"{instance}.{pin}"
        if key in self.table:
            return self.table[key]
        net = self.pins.get(instance, {}).get(pin)
        if net is None:
            return None
        return self.net(net)


def classify(name, cell):
    if TREE_NAME.match(name) and LOGIC_CELL.match(cell):
        return "clock tree buffers and inverters"
    if cell.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
        return "clock gates"
    if cell.startswith("sg13g2_dllrq_"):
        return "lockup latches"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "flops"
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if PHYSICAL_CELL.search(cell):
        return "fill, tap, antenna, tie and bond pads"

    # buffers placed in the RTL, such as the output clock buffer, count as logic
    if cell.startswith("sg13g2_dlygate") and "." not in name:
        return "hold and repair buffers"
    if cell.startswith("sg13g2_buf_") and "." not in name:
        return "hold and repair buffers"
    if cell.startswith("sg13g2_inv_") and REPAIR_NAME.match(name):
        return "hold and repair buffers"
    if LOGIC_CELL.match(cell):
        return "other logic"
    return None


def unit_of(name):
    parts = name.split("$")[0].split(".")
    if len(parts) < 3:
        return (parts[0] if len(parts) == 2 else "top level"), parts[-1:]

    # a generate block belongs with the module instance below it
    depth = 2
    while depth < len(parts) - 1 and re.fullmatch(r"g_\w+\[\d+\]", parts[depth - 1]):
        depth += 1
    unit = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth])
    return unit, parts[depth:]


def register_of(name):
    unit, rest = unit_of(name)
    register = ".".join(re.sub(r"\[\d+\]", "", part) for part in rest)
    return f"{unit}.{register}"


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def microwatts_each(watts, count):
    return f"{watts * 1e6 / count:.2f}" if count else "-"


def percent(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "-"


def literal(name):
    return f"``{name}``"


def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule, ""]


def section(title):
    return [title, "-" * len(title), ""]


def build(args):
    figures = read_figures(os.path.join(args.signoff, "report.json"))
    instances = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    activity_table = read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
    pins, net_pins = read_netlist(args.netlist)
    activity = Activity(activity_table, pins, net_pins)
    trigger_rate = args.trigger_khz * 1e3
    out = ["Power breakdown", "===============", ""]
    out += [
        f"Sign-off folder ``{args.signoff}``, workload of {figures['workload_ns']:.0f} ns, "
        f"events at {args.trigger_khz:g} kHz. A flop holds when it changes on fewer than "
        f"{100 * args.hold_threshold:g} % of its clock edges.",
        "",
    ]

    # sign-off figures
    out += section("Sign-off figures")
    out += table(["figure", "mW"], [[label, milliwatts(figures[key] / 1e3)] for key, label in FIGURES])

    # by kind
    kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    members = defaultdict(list)
    unclassified = []
    for instance in instances:
        name, cell, internal, switching, leakage, total = instance
        kind = classify(name, cell)
        if kind is None:
            unclassified.append(f"{name} ({cell})")
            continue
        members[kind].append(instance)
        row = kinds[kind]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
    if unclassified:
        raise Failure(f"{len(unclassified)} instances have no kind, for example {', '.join(unclassified[:5])}")
    instance_total = sum(row[4] for row in kinds.values())
    report_total = figures["power_mw"] / 1e3
    difference = 100 * (instance_total - report_total) / report_total
    if abs(difference) > 1.0:
        raise Failure(
            f"instances add up to {milliwatts(instance_total)} mW against "
            f"{milliwatts(report_total)} mW in the report ({difference:+.2f} %)"
        )
    repair_inverters = sum(cell.startswith("sg13g2_inv_") for _, cell, *_ in members["hold and repair buffers"])
    rows = []
    for kind in KINDS:
        count, internal, switching, leakage, total = kinds[kind]
        rows.append([kind, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                     milliwatts(total), percent(total, instance_total)])
    rows.append(["total", sum(row[0] for row in kinds.values()),
                 *(milliwatts(sum(row[column] for row in kinds.values())) for column in range(1, 5)), "100.0"])
    out += section("By kind")
    out += table(["kind", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], rows)
    out += [
        f"The instances add up to {milliwatts(instance_total)} mW, {difference:+.2f} % from the report's total. "
        f"The hold and repair row includes {repair_inverters} inverters that the timing repair inserted. "
        "Clock muxes and buffers placed in the RTL count as other logic.",
        "",
    ]

    # flops
    flops = []
    missing = []
    for name, cell, internal, switching, leakage, total in members["flops"]:
        data = activity.pin(name, "Q")
        clock = activity.pin(name, "CLK")
        if data is None or clock is None:
            missing.append(name)
            continue
        edge_rate = clock[0] / 2
        change = data[0] / edge_rate if edge_rate > 0 else 0.0
        holds = edge_rate == 0 or change < args.hold_threshold
        flops.append((name, total, edge_rate, change, holds))
    if missing:
        raise Failure(f"{len(missing)} flops have no activity on Q or CLK, for example {', '.join(missing[:5])}")

    units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, total, edge_rate, change, holds in flops:
        row = units[unit_of(name)[0]]
        offset = 2 if holds else 0
        row[offset] += 1
        row[offset + 1] += total
    totals = [sum(row[column] for row in units.values()) for column in range(4)]
    rows = []
    for unit, (changing, changing_power, holding, holding_power) in sorted(
        units.items(), key=lambda item: -(item[1][1] + item[1][3])
    ) + [("total", totals)]:
        rows.append([literal(unit) if unit != "total" else unit, changing + holding,
                     milliwatts(changing_power + holding_power),
                     changing, milliwatts(changing_power), microwatts_each(changing_power, changing),
                     holding, milliwatts(holding_power), microwatts_each(holding_power, holding)])
    out += section("Flops by unit")
    out += table(["unit", "flops", "mW", "changing", "changing mW", "changing µW each",
                  "holding", "holding mW", "holding µW each"], rows)

    clocks = defaultdict(lambda: [0, 0, 0.0])
    for name, total, edge_rate, change, holds in flops:
        row = clocks[round(edge_rate / 1e6, 2)]
        row[0] += 1
        row[1] += holds
        row[2] += total
    idle = [name for name, total, edge_rate, change, holds in flops if edge_rate == 0]
    out += section("Flops by clock")
    out += table(["clock MHz", "flops", "holding", "mW"],
                 [[f"{rate:.2f}", count, holding, milliwatts(power)]
                  for rate, (count, holding, power) in sorted(clocks.items(), reverse=True)])
    if idle:
        out += [f"{len(idle)} flops see no clock edge in the workload and count as holding, "
                f"for example {', '.join(literal(name) for name in idle[:3])}.", ""]

    # registers
    registers = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, total, edge_rate, change, holds in flops:
        row = registers[register_of(name)]
        row[0] += 1
        row[1] += total
        row[2] += change
        row[3] += holds
    ranked = sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]
    out += section("Registers")
    out += table(["register", "flops", "mW", "mean change %", "holding %"],
                 [[literal(register), count, milliwatts(power), percent(change, count), percent(holding, count)]
                  for register, (count, power, change, holding) in ranked])
    out += ["Bit indices are dropped and generate indices merged, as in the unit table.", ""]

    # memories
    rows = []
    for name, cell, internal, switching, leakage, total in members["macros"]:
        if name not in pins:
            raise Failure(f"the netlist has no macro {name}")
        ports = sorted({pin[0] for pin in pins[name] if re.fullmatch(r"[A-Z]_CLK", pin)})
        if not ports:
            raise Failure(f"the netlist has no clock pin on macro {name}")
        for port in ports:
            clock = activity.pin(name, f"{port}_CLK")
            if clock is None:
                raise Failure(f"no activity for {name}.{port}_CLK")
            frequency = clock[0] / 2
            duties = {}
            for enable in ("MEN", "WEN", "REN"):
                if f"{port}_{enable}" not in pins[name]:
                    continue
                value = activity.pin(name, f"{port}_{enable}")
                if value is None:
                    raise Failure(f"no activity for {name}.{port}_{enable}")
                duties[enable] = value[1]
            if "MEN" not in duties:
                raise Failure(f"the netlist has no {port}_MEN pin on macro {name}")
            rates = [f"{duties[enable] * frequency / 1e6:.3f}" if enable in duties else "-"
                     for enable in ("MEN", "WEN", "REN")]
            accesses = [f"{min(duties['MEN'], duties[enable]) * frequency / trigger_rate:.1f}"
                        if enable in duties else "-" for enable in ("WEN", "REN")]
            rows.append([literal(name), port, milliwatts(total) if port == ports[0] else "",
                         f"{frequency / 1e6:.2f}", *rates, *accesses])
    out += section("SRAMs")
    out += table(["instance", "port", "mW", "clock MHz", "MEN M/s", "WEN M/s", "REN M/s",
                  "writes per event", "reads per event"], rows)
    out += [
        "An enable's rate is its duty times the port clock. A write needs MEN and WEN high and a read "
        "MEN and REN high, and each is approximated by whichever of the two enables has the lower duty.",
        "",
    ]

    # pads
    rows = []
    inputs = [0, 0.0]
    supplies = [0, 0.0]
    for name, cell, internal, switching, leakage, total in members["pads"]:
        if "Out" in cell:
            port = pins.get(name, {}).get("pad")
            toggle = activity.net(port) if port else None
            rows.append([literal(name), cell, f"{toggle[0] / 1e6:.3f}" if toggle else "-", milliwatts(total)])
        elif cell.startswith("sg13g2_IOPadIn"):
            inputs[0] += 1
            inputs[1] += total
        else:
            supplies[0] += 1
            supplies[1] += total
    rows.append([f"{inputs[0]} input pads", "", "", milliwatts(inputs[1])])
    rows.append([f"{supplies[0]} supply pads", "", "", milliwatts(supplies[1])])
    rows.append(["total", "", "", milliwatts(kinds["pads"][4])])
    out += section("Pads")
    out += table(["pad", "cell", "transitions M/s", "mW"], rows)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="power by unit and by kind from a sign-off run")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--trigger-khz", type=float, default=200.0, help="event rate of the workload")
    parser.add_argument("--hold-threshold", type=float, default=0.10,
                        help="fraction of clock edges below which a flop holds")
    parser.add_argument("--registers", type=int, default=30, help="registers to list")
    parser.add_argument("--out", help="reStructuredText file to write")
    args = parser.parse_args()
    if args.trigger_khz <= 0:
        parser.error("--trigger-khz must be above zero")
    if not 0 < args.hold_threshold <= 1:
        parser.error("--hold-threshold must be above 0 and at most 1")

    try:
        text = build(args)
        if args.out:
            with open(args.out, "w", encoding="utf-8") as handle:
                handle.write(text)
    except (Failure, OSError) as failure:
        print(f"power table: {failure}", file=sys.stderr)
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
