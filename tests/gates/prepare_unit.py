import argparse
import re
import sys

# Copies of one unit's two designs for a proof. Each register of the cut
# list becomes an input (cut.NAME) of the same width in both, so the proof
# takes the two copies as equal wherever they are read and no longer
# compares what they load. Inputs that only the gated unit has (scan_en)
# are added to the ungated one, which leaves them unread.

parser = argparse.ArgumentParser()
parser.add_argument("--unit", required=True)
parser.add_argument("--cuts", required=True)
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--register-names", action="store_true",
                    help="name each register cell after its register bit alone")
args = parser.parse_args()

# a row of the module holds for each of its parameter sets (MODULE:NAME)
names = []
for line in open(args.cuts):
    fields = line.rstrip("\n").split("\t")
    if not line.startswith("#") and len(fields) == 3 and fields[0] in (args.unit, args.unit.split(":")[0]):
        names.append(fields[1])


def identifier(name):
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def add_input(text, name, width):
    header = re.search(r"module\s+\S+\s*\(", text)
    text = text[:header.end()] + identifier(name) + ", " + text[header.end():]
    body = text.index(";", header.end()) + 1
    bus = f"[{width - 1}:0] " if width > 1 else ""
    return text[:body] + f"\n  input {bus}{identifier(name)};" + text[body:]


def append(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + lines + text[end:]


def inputs(text):
    return set(re.findall(r"\n\s*input\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)", text))


def is_reference(text):
    return re.search(r"\n\s*\\\$\w*dff\w*\s", text) is not None


def cut_reference(text, name):
    declaration = re.search(r"\n\s*(?:wire|output)\s+(?:\[(\d+):0\]\s*)?" + re.escape(identifier(name)) + r"\s*;", text)
    if not declaration:
        sys.exit(f"{args.unit}: no wire or output {name} in the reference")
    width = int(declaration.group(1)) + 1 if declaration.group(1) else 1

    # the one register cell whose output is the whole wire, or one cell a
    # bit where a generate loop writes the register bit by bit; a one-bit
    # output port is driven from a wire NAME.reg of its own
    target = name
    if re.search(r"\n\s*wire\s+" + re.escape(identifier(name + ".reg")) + r"\s*;", text):
        target = name + ".reg"
    cell = re.compile(r"\n\s*\\\$\w*dff\w*\s+#\([^;]*?\)\s*\S+\s*\([^;]*?\.Q\("
                      + re.escape(identifier(target).strip()) + r"(?:\[(\d+)\])?\s*\)\s*\)\s*;")
    found = [match.group(1) for match in cell.finditer(text)]
    bits = sorted(int(bit) for bit in found if bit is not None)
    if found != [None] and (None in found or bits != list(range(width))):
        sys.exit(f"{args.unit}: {len(found)} register cells drive {name} in the reference")
    text = cell.sub("", text)
    text = append(text, f"  assign {identifier(target)} = {identifier('cut.' + name)};\n")
    return add_input(text, "cut." + name, width), width


def cut_netlist(text, name):
    # a one-bit register's name needs no escape
    instance = re.compile(r"\n\s*sg13g2_\w+\s+\\?" + re.escape(name) + r"(\[(\d+)\])?\$\S*\s*\(([^;]*?)\)\s*;")
    bits = {}
    for match in instance.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        index = int(match.group(2)) if match.group(2) else 0
        if pins.get("Q_N", "").strip():
            sys.exit(f"{args.unit}: {name}[{index}] drives its inverted output in the netlist")
        bits[index] = pins["Q"].strip()
    if not bits:
        sys.exit(f"{args.unit}: no register cells of {name} in the netlist")
    text = instance.sub("", text)
    width = max(bits) + 1
    source = identifier("cut." + name)
    text = append(text, "".join(f"  assign {net} = {source}" + (f"[{index}];\n" if width > 1 else ";\n")
                                for index, net in sorted(bits.items())))
    return add_input(text, "cut." + name, width), width


def cut(text, name):
    if is_reference(text):
        return cut_reference(text, name)
    return cut_netlist(text, name)


# Synthesis appends the kind of cell to a register's name (word[0]$_DFFE_PN0P_
# for a load enable, word[0]$_DFF_PN0_ behind a clock gate), which would
# keep the two designs' registers from pairing by name.
def register_names(text):
    return re.sub(r"^(\s*sg13g2_\w+\s+\\\S+?)\$_[A-Z0-9_]+_(\s)", r"\1\2", text, flags=re.M)


golden = open(args.golden).read()
candidate = open(args.candidate).read()
for name in names:
    golden, golden_width = cut(golden, name)
    candidate, candidate_width = cut(candidate, name)
    if golden_width != candidate_width:
        sys.exit(f"{args.unit}: {name} has {golden_width} bits in the golden design, {candidate_width} in the candidate")
    print(f"{args.unit}: {name} cut, {golden_width} bits")

for port in sorted(inputs(candidate) - inputs(golden)):
    golden = add_input(golden, port.lstrip("\\").strip(), 1)
    print(f"{args.unit}: input {port.strip()} added to the ungated design")

if args.register_names:
    golden = register_names(golden)
    candidate = register_names(candidate)

open(args.golden, "w").write(golden)
open(args.candidate, "w").write(candidate)
