import argparse
import re
import sys
from pathlib import Path

# The proof goes unit by unit, so it covers the change only if every file
# that differs from the ungated release is a listed unit, and the core
# differs by the scan_en connections of those units alone. Each unit is
# built with the chip's own values of the parameters that it reads: the
# top's, or those of one of its instances (a unit MODULE:NAME).

parser = argparse.ArgumentParser()
parser.add_argument("--ungated", required=True, type=Path)
parser.add_argument("--gated", required=True, type=Path)
parser.add_argument("--units", required=True)
parser.add_argument("--top", default="espanola_dcc")
args = parser.parse_args()

units = {}
for line in open(args.units):
    fields = line.rstrip("\n").split("\t")
    if not line.startswith("#") and len(fields) == 4:
        units[fields[0]] = {} if fields[1] == "-" else dict(item.split("=") for item in fields[1].split(","))
modules = {unit.split(":")[0] for unit in units}

faults = []
ungated = {path.name for path in args.ungated.glob("*.sv")}
gated = {path.name for path in args.gated.glob("*.sv")}
for name in sorted(ungated ^ gated):
    faults.append(f"{name} is in one release only")

connection = re.compile(r"^\s*\.scan_en\(scan_en\),\s*$")


def plain(text):
    return [line for line in text.splitlines() if not connection.match(line)]


for name in sorted(ungated & gated):
    before = (args.ungated / name).read_text()
    after = (args.gated / name).read_text()
    if before == after:
        continue
    module = name.removesuffix(".sv")
    if module in modules:
        print(f"{module}: changed, proved as a unit")
    elif plain(after) == plain(before) and len(after.splitlines()) > len(before.splitlines()):
        print(f"{module}: changed by scan_en connections alone")
    else:
        faults.append(f"{module} changed and is no unit of the proof")

top = (args.gated / f"{args.top}.sv").read_text()
chip = dict(re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)", top))


def settings_text(settings):
    return ",".join(f"{name}={value}" for name, value in settings.items())


def instances(module):
    # parameter sets of every instance of the module, a generate loop's
    # index taken through its range
    found = []
    pattern = re.compile(r"(for \(genvar (\w+) = (\d+); \2 < (\d+); \2\+\+\) begin : \w+\s*)?\b"
                         + module + r"\s*#\s*\(([^;]*?)\)\s*\w+\s*\(")
    for path in sorted(args.gated.glob("*.sv")):
        for match in pattern.finditer(path.read_text()):
            values = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(5)))
            indexes = range(int(match.group(3)), int(match.group(4))) if match.group(1) else [None]
            for index in indexes:
                scope = {match.group(2): index} if match.group(1) else {}
                found.append({name: str(eval(value, {"__builtins__": {}}, scope)) for name, value in values.items()})
    return found


for unit, settings in units.items():
    module = unit.split(":")[0]
    text = (args.gated / f"{module}.sv").read_text()
    for parameter in re.findall(r"parameter\s+int\s+(\w+)\s*=", text):
        if parameter in settings and parameter in chip and chip[parameter] != settings[parameter]:
            faults.append(f"{unit}: {parameter}={settings[parameter]}, the chip has {chip[parameter]}")
        elif parameter not in settings and len(re.findall(r"\b" + parameter + r"\b", text)) > 1:
            faults.append(f"{unit}: reads {parameter}, which the unit list does not set")
    own = {name: value for name, value in settings.items() if name not in chip}
    if own and not any(all(found.get(name) == value for name, value in own.items()) for found in instances(module)):
        faults.append(f"{unit}: no instance of {module} has {settings_text(own)}")

for fault in faults:
    print(f"fault: {fault}")
sys.exit(1 if faults else 0)
