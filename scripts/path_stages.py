#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

from def_cells import LEFS, read_masters
from path_classes import classify, read_sta

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNER = "slow_1p08V_125C"
CLASSES = ["packer", "stage_read", "coef_read", "bank_read", "output"]

# buffers and inverters that the layout inserted, as against the netlist's own
REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
NETLIST_NAME = re.compile(r"^(_\d+_|u_)")
GATE_CELL = re.compile(r"gcp")

POINT = re.compile(r"^(?P<numbers>[\s\d.\-]*?)\s*(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
NET = re.compile(r"^\s+(?P<net>\S+) \(net\)\s*$")
NOTE = re.compile(r"^(?P<numbers>[\s\d.\-]*?)\s*(?P<text>[a-z].*?)\s*$")


def fail(message):
    sys.exit(f"path_stages: {message}")


class Layout:
    def __init__(self, name, folder):
        self.name = name
        self.netlist = os.path.join(folder, "layout", "final.v")
        self.layout = os.path.join(folder, "layout", "final.def")
        self.spef = os.path.join(folder, "parasitics", f"{CORNER}.spef")
        self.table = os.path.join(folder, "timing", "func", CORNER, "sta.tsv")
        for path in (self.netlist, self.layout, self.spef, self.table):
            if not os.path.isfile(path):
                fail(f"{name}: no {path}")
        self.ends = {}
        self.classes = {}
        for slack, start, end, start_clock, end_clock in read_sta(self.table):
            key, _ = classify(start, end, start_clock, end_clock)
            self.ends[end] = (slack, start)
            self.classes.setdefault(key, []).append((slack, start, end))

    def worst(self, key):
        if key not in self.classes:
            fail(f"{self.name}: no endpoint in class {key}")
        return min(self.classes[key])


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def object_command(name, kind):
    if "/" not in name:
        return f"[one get_ports {{{name}}}]"
    return f"[one get_{kind} {{{name if kind == 'pins' else instance_of(name)}}}]"


def timer_script(layout, requests, args):
    lines = [
        f"sta::set_thread_count {args.threads}",
        f"source {{{os.path.join(ROOT, 'flow', 'liberty.tcl')}}}",
        "foreach file [liberty_files slow] { read_liberty $file }",
        f"read_verilog {{{layout.netlist}}}",
        "link_design espanola_dcc",
        f"set ::env(CORE_PERIOD) {args.period}",
        f"read_sdc {{{args.sdc}}}",
        "set_propagated_clock [all_clocks]",
        "set_operating_conditions -analysis_type on_chip_variation",
        "set sta_recovery_removal_checks_enabled 1",
        "set sta_gated_clock_checks_enabled 1",
        f"read_spef {{{layout.spef}}}",
        "proc one {command name} {",
        "    set found [$command -quiet $name]",
        "    if {[llength $found] != 1} { puts \"MISSING $name\"; exit 1 }",
        "    return $found",
        "}",
    ]
    for label, start, end in requests:
        through = f" -through {object_command(start, 'pins')}" if "/" in start else ""
        lines.append(f"puts {{PATH {label}}}")
        lines.append(f"report_checks -path_delay max -from {object_command(start, 'cells')}{through} "
                     f"-to {object_command(end, 'pins')} -format full_clock_expanded "
                     "-fields {slew cap fanout input_pin net} -digits 4")
    return "\n".join(lines) + "\n"


def run_timer(layout, requests, args):
    with tempfile.TemporaryDirectory(prefix="path_stages_") as folder:
        script = os.path.join(folder, "paths.tcl")
        with open(script, "w") as file:
            file.write(timer_script(layout, requests, args))
        result = subprocess.run([args.timer, "-no_splash", "-exit", script], cwd=folder,
                                capture_output=True, text=True)
    if result.returncode != 0 or "MISSING " in result.stdout:
        missing = re.findall(r"^MISSING (.*)$", result.stdout, re.M)
        reason = f"no object {missing[0]}" if missing else (result.stderr.strip() or result.stdout.strip())[-400:]
        fail(f"{layout.name}: the timer stopped: {reason}")
    sections = re.split(r"^PATH (.*)$", result.stdout, flags=re.M)
    reports = dict(zip(sections[1::2], sections[2::2]))
    for label, start, end in requests:
        if label not in reports or "No paths found" in reports[label] or "slack (" not in reports[label]:
            fail(f"{layout.name}: no path from {start} to {end}")
    return reports


def parse_report(text, start):
    """points of the arrival and required halves, and the figures between them"""
    halves = [[], []]
    notes = [{}, {}]
    slack = None
    half = 0
    for line in text.splitlines():
        if "slack (" in line:
            slack = float(line.split()[0])
            continue
        point = POINT.match(line)
        if point:
            numbers = [float(value) for value in point["numbers"].split()]
            entry = {"pin": point["pin"], "cell": point["cell"], "edge": point["edge"], "net": None,
                     "time": numbers[-1], "delay": numbers[-2]}
            if len(numbers) == 5:
                entry.update(fanout=int(numbers[0]), cap=numbers[1], slew=numbers[2], output=True)
            else:
                entry.update(fanout=None, cap=None, slew=numbers[0], output=False)
            halves[half].append(entry)
            continue
        net = NET.match(line)
        if net and halves[half]:
            halves[half][-1]["net"] = net["net"]
            continue
        note = NOTE.match(line)
        if note and note["numbers"].strip():
            numbers = [float(value) for value in note["numbers"].split()]
            text_key = note["text"]
            if text_key.startswith("clock ") and text_key.endswith("edge)"):
                text_key = "edge"
            notes[half].setdefault(text_key, numbers)
            if text_key == "data arrival time":
                half = 1
    if slack is None or "edge" not in notes[0] or "edge" not in notes[1]:
        fail(f"unread timing report for {start}")

    launch_edge = notes[0]["edge"][-1]
    capture_edge = notes[1]["edge"][-1]
    arrival = halves[0]
    start_instance = instance_of(start)
    begin = 0
    if start_instance:
        found = [index for index, entry in enumerate(arrival) if entry["pin"].startswith(start_instance + "/")]
        if not found:
            fail(f"the path from {start} does not pass its start")
        begin = found[0]
    launch = arrival[begin]["time"] - launch_edge if start_instance else 0.0
    capture_clock = halves[1]
    capture = capture_clock[-1]["time"] - capture_edge if capture_clock else 0.0

    def figure(name):
        return notes[1].get(name, [0.0])[0]

    def at_gate(points, edge):
        """latency to the first clock gate on a clock path, the scan group's"""
        for entry in points:
            if GATE_CELL.search(entry["cell"]) and not entry["output"]:
                return entry["time"] - edge
        return None

    check = figure("library setup time") or -figure("output external delay")
    return {
        "slack": slack, "launch": launch, "capture": capture,
        "credit": figure("clock reconvergence pessimism"), "uncertainty": -figure("clock uncertainty"),
        "check": abs(check), "check_name": "setup" if "library setup time" in notes[1] else "output delay",
        "data": arrival[begin + 1 if start_instance else begin:],
        "launch_gate": at_gate(arrival[:begin + 1], launch_edge) if start_instance else None,
        "capture_gate": at_gate(capture_clock, capture_edge),
        "launch_clock": arrival[:begin + 1] if start_instance else [],
        "capture_clock": capture_clock,
        "arrival": notes[0]["data arrival time"][-1], "launch_edge": launch_edge,
    }


def role(entry, start):
    instance = instance_of(entry["pin"])
    if instance is None:
        return "port"
    if instance == instance_of(start):
        return "start"
    if entry["cell"].startswith("sg13g2_IOPad"):
        return "pad"
    if REPEATER_CELL.match(entry["cell"]) and not NETLIST_NAME.match(instance):
        return "repeater"
    return "logic"


def stages(path, start):
    """one stage a driving output: its cell delay, then the wire to the next input"""
    found = []
    data = path["data"]
    for index, entry in enumerate(data):
        if not entry["output"]:
            continue
        sink = data[index + 1] if index + 1 < len(data) else None
        found.append({
            "driver": entry["pin"], "cell": entry["cell"], "role": role(entry, start), "fanout": entry["fanout"],
            "cap": entry["cap"], "slew": entry["slew"], "delay": entry["delay"], "net": entry["net"],
            "sink": sink["pin"] if sink else None, "wire": sink["delay"] if sink else 0.0,
        })
    return found


def read_macro_pins(paths=LEFS):
    """{macro: {pin: (x, y)}} in um at R0, the centre of each pin's first shape"""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1] if words[1].startswith("RM_") else None
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif macro and pin and words[0] == "RECT" and pin not in pins.setdefault(macro, {}):
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
    return pins


def orient(x, y, width, height, orientation):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orientation]


def read_layout(path, instances, nets):
    """placements {instance: (x, y, master, orientation)} and routed length {net: um}"""
    wanted_nets = {name.replace("\\", "") for name in nets}
    places, lengths = {}, {}
    units = 1000.0
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "NETS"):
                if words[1] == "NETS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name = words[1].replace("\\", "")
                if name in instances and "(" in words:
                    at = words.index("(")
                    places[name] = (float(words[at + 1]) / units, float(words[at + 2]) / units,
                                    words[2], words[at + 4])
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    net = name if name in wanted_nets else None
                    if net:
                        lengths[net] = 0.0
                if net:
                    lengths[net] += wire_length(words) / units
    return places, lengths


def wire_length(words):
    """length of the wire segments on one line of a routed net"""
    total = 0.0
    last = None
    wire = False
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "+"):
            last = None
            wire = word != "+"
        elif word == "RECT":
            index += 6
        elif word == "(" and wire:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None:
                total += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            index = end
        index += 1
    return total


class Places:
    def __init__(self, layout_path, paths):
        instances = set()
        nets = set()
        for path in paths:
            for entry in path["launch_clock"] + path["capture_clock"]:
                if instance_of(entry["pin"]):
                    instances.add(instance_of(entry["pin"]))
            for stage in path["stages"]:
                for pin in (stage["driver"], stage["sink"]):
                    if pin and instance_of(pin):
                        instances.add(instance_of(pin))
                if stage["net"]:
                    nets.add(stage["net"])
        self.places, self.lengths = read_layout(layout_path, instances, nets)
        self.masters = read_masters()
        self.macro_pins = read_macro_pins()

    def of(self, pin):
        instance = instance_of(pin) if pin else None
        if instance not in self.places:
            return None
        x, y, master, orientation = self.places[instance]
        width, height = self.masters[master][:2]
        name = pin.rsplit("/", 1)[1]
        if master in self.macro_pins and name in self.macro_pins[master]:
            px, py = orient(*self.macro_pins[master][name], width, height, orientation)
        else:
            px, py = orient(width / 2, height / 2, width, height, orientation)
        return (x + px, y + py)

    def distance(self, first, second):
        a, b = self.of(first), self.of(second)
        if a is None or b is None:
            return None
        return abs(a[0] - b[0]) + abs(a[1] - b[1])


def summary(path, places, start, end):
    found = path["stages"]
    first = found[0]
    logic = [stage for stage in found[1:] if stage["role"] in ("logic", "pad")]
    repeaters = [stage for stage in found if stage["role"] == "repeater"]
    hops = [places.distance(stage["driver"], stage["sink"]) for stage in found if stage["sink"]]
    routed = sum(places.lengths.get(stage["net"], 0.0) for stage in found if stage["net"])
    end_pin = end if "/" in end else found[-1]["driver"]

    def less(total, part):
        return None if total is None or part is None else total - part

    return [
        ("slack", path["slack"]),
        ("launch clock latency", path["launch"]),
        ("  root to first clock gate", path["launch_gate"]),
        ("  first clock gate to start", less(path["launch"], path["launch_gate"])),
        ("capture clock latency", path["capture"]),
        ("  root to first clock gate", path["capture_gate"]),
        ("  first clock gate to end", less(path["capture"], path["capture_gate"])),
        ("reconvergence credit", path["credit"]),
        ("skew share (capture + credit - launch)", path["capture"] + path["credit"] - path["launch"]),
        ("data path", path["arrival"] - path["launch_edge"] - path["launch"]),
        ("  start, clock to output", first["delay"]),
        ("  logic cells", len([stage for stage in logic if stage["role"] == "logic"])),
        ("  logic and pad cell delay", sum(stage["delay"] for stage in logic)),
        ("  repeaters", len(repeaters)),
        ("  repeater delay", sum(stage["delay"] for stage in repeaters)),
        ("  wire delay", sum(stage["wire"] for stage in found)),
        (path["check_name"], path["check"]),
        ("uncertainty", path["uncertainty"]),
        ("start to end (um)", places.distance(first["driver"], end_pin)),
        ("path, pin to pin (um)", sum(hop for hop in hops if hop is not None)),
        ("routed length of its nets (um)", routed),
    ]


def number(value):
    if value is None:
        return "-"
    if isinstance(value, int):
        return str(value)
    return f"{value:.3f}" if abs(value) < 100 else f"{value:.0f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def logic_stages(path, places):
    """each logic stage with the repeaters and wires up to the next logic input"""
    grouped = []
    for stage in path["stages"]:
        if stage["role"] == "repeater" and grouped:
            group = grouped[-1]
            group["repeaters"] += 1
            group["delay"] += stage["delay"] + stage["wire"]
            group["sink"] = stage["sink"]
            continue
        grouped.append({"driver": stage["driver"], "cell": stage["cell"], "fanout": stage["fanout"],
                        "repeaters": 0, "delay": stage["delay"] + stage["wire"], "sink": stage["sink"]})
    for group in grouped:
        group["distance"] = places.distance(group["driver"], group["sink"]) if group["sink"] else None
        position = places.of(group["driver"])
        group["at"] = f"{position[0]:.0f},{position[1]:.0f}" if position else "-"
    return grouped


def report_class(key, paths, verbose):
    print(key)
    for label, path in paths:
        print(f"  {label}: {path['start']} to {path['end']}")
    print()
    # the change is the later layout's worst against the same ends before
    rows = []
    names = [name for name, _ in paths[0][1]["summary"]]
    for index, name in enumerate(names):
        values = [path["summary"][index][1] for _, path in paths]
        change = None if None in values[:2] else values[0] - values[1]
        rows.append([name] + [number(value) for value in values] + [number(change)])
    signoff = ["slack by sign-off"] + [number(path["signoff"]) for _, path in paths] + [""]
    print(table(["figure"] + [label for label, _ in paths] + ["change"], [signoff] + rows))
    print()

    grouped = [logic_stages(path, path["places"]) for _, path in paths]
    header = ["stage"]
    for label, _ in paths:
        header += [f"{label}: cell", "fo", "rep", "ns", "um", "at"]
    rows = []
    for index in range(max(len(group) for group in grouped)):
        row = [str(index)]
        for group in grouped:
            if index < len(group):
                stage = group[index]
                row += [stage["cell"].replace("sg13g2_", ""), number(stage["fanout"]), str(stage["repeaters"]),
                        number(stage["delay"]), number(stage["distance"]), stage["at"]]
            else:
                row += [""] * 6
        rows.append(row)
    print(table(header, rows))
    print()

    if verbose:
        for label, path in paths:
            rows = []
            for stage in path["stages"]:
                position = path["places"].of(stage["driver"])
                rows.append([stage["driver"], stage["cell"].replace("sg13g2_", ""), stage["role"],
                             number(stage["fanout"]), number(stage["cap"]), number(stage["slew"]),
                             number(stage["delay"]), number(stage["wire"]),
                             number(path["places"].distance(stage["driver"], stage["sink"])),
                             number(path["places"].lengths.get(stage["net"])),
                             f"{position[0]:.1f},{position[1]:.1f}" if position else "-"])
            print(f"  {label}")
            print(table(["driver", "cell", "role", "fo", "pF", "slew", "cell ns", "wire ns", "um", "routed um",
                         "at"], rows))
            print()
            for side in ("launch_clock", "capture_clock"):
                rows = []
                for entry in path[side]:
                    position = path["places"].of(entry["pin"]) if "/" in entry["pin"] else None
                    rows.append([entry["pin"], entry["cell"].replace("sg13g2_", ""), number(entry["fanout"]),
                                 number(entry["delay"]), number(entry["time"]),
                                 f"{position[0]:.0f},{position[1]:.0f}" if position else "-"])
                print(f"  {label}, {side.replace('_', ' ')}")
                print(table(["pin", "cell", "fo", "ns", "at ns", "at"], rows))
                print()


def main():
    parser = argparse.ArgumentParser(
        description="worst path of each class in a layout beside the same ends and the class's worst in another")
    parser.add_argument("before", help="sign-off output folder of the reference layout, func mode")
    parser.add_argument("after", help="sign-off output folder of the layout under study")
    parser.add_argument("--names", default="before,after", help="labels of the two layouts, comma separated")
    parser.add_argument("--classes", default=",".join(CLASSES), help="keys of scripts/path_classes.py")
    parser.add_argument("--end", action="append", default=[], help="an endpoint to compare as well, repeatable")
    parser.add_argument("--period", default="9.072", help="CORE_PERIOD, ns")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--match", type=float, default=0.002, help="largest difference from sign-off's slack, ns")
    parser.add_argument("--verbose", action="store_true", help="every stage of every path")
    args = parser.parse_args()

    names = args.names.split(",")
    if len(names) != 2:
        fail("--names takes two labels")
    if not os.path.isfile(args.sdc):
        fail(f"no {args.sdc}")
    before = Layout(names[0], args.before)
    after = Layout(names[1], args.after)

    # per class: the worst path of the later layout, the same ends before, and
    # the worst into that end and into the class before, where they differ
    plan = {}
    requests = {before.name: [], after.name: []}
    wanted = [(f"class {key}", key, None) for key in args.classes.split(",") if key]
    wanted += [(f"endpoint {end}", None, end) for end in args.end]
    for key, class_key, end in wanted:
        if class_key:
            slack, start, end = after.worst(class_key)
        elif end in after.ends:
            slack, start = after.ends[end]
        else:
            fail(f"{after.name}: no endpoint {end}")
        if end not in before.ends:
            fail(f"{before.name}: no endpoint {end}")
        entries = [(f"{after.name} worst", after, start, end, slack),
                   (f"{before.name} same ends", before, start, end,
                    before.ends[end][0] if before.ends[end][1] == start else None)]
        if before.ends[end][1] != start:
            entries.append((f"{before.name} worst to end", before, before.ends[end][1], end, before.ends[end][0]))
        worst_before = before.worst(class_key) if class_key else (None, None, end)
        if worst_before[2] != end:
            entries.append((f"{before.name} class worst", before, worst_before[1], worst_before[2], worst_before[0]))
        plan[key] = entries
        for label, layout, start, end, _ in entries:
            requests[layout.name].append((f"{key}:{label}", start, end))

    reports = {layout.name: run_timer(layout, requests[layout.name], args) for layout in (before, after)}

    paths = {}
    for key, entries in plan.items():
        for label, layout, start, end, signoff in entries:
            path = parse_report(reports[layout.name][f"{key}:{label}"], start)
            path.update(start=start, end=end, signoff=signoff, layout=layout)
            path["stages"] = stages(path, start)
            if signoff is not None and abs(path["slack"] - signoff) > args.match:
                fail(f"{layout.name}: {end} reads {path['slack']:.4f} ns here and {signoff:.4f} ns by sign-off")
            paths[(key, label)] = path

    for layout in (before, after):
        mine = [path for path in paths.values() if path["layout"] is layout]
        places = Places(layout.layout, mine)
        for path in mine:
            path["places"] = places
            path["summary"] = summary(path, places, path["start"], path["end"])

    for key, entries in plan.items():
        report_class(key, [(label, paths[(key, label)]) for label, *_ in entries], args.verbose)
    return 0


if __name__ == "__main__":
    sys.exit(main())
