#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_]*)", re.M)


def bits(name, high, low):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def netlist_ports(path, top):
    text = open(path).read()
    modules = MODULE.findall(text)
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    body = text[text.index(f"module {top}"):]
    body = body[:body.index("endmodule")]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        for bit in bits(name, int(high), int(low)) if high else [name]:
            ports[bit] = direction
    return ports


def liberty_ports(path, top):
    # pins and buses of the top cell; a bus takes its width from its type
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    types, ports = {}, {}
    stack = []
    found = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            group = stack.pop()
            if group["kind"] == "type":
                types[group["name"]] = group
            elif group["kind"] == "bus" and group["top"]:
                width = types.get(group.get("bus_type", ""))
                if width is None:
                    raise ValueError(f"{path}: bus {group['name']} has no type")
                for bit in bits(group["name"], int(width["bit_from"]), int(width["bit_to"])):
                    ports.setdefault(bit, group.get("direction", "-"))
            elif group["kind"] == "pin" and stack and stack[-1]["top"]:
                ports[group["name"]] = group.get("direction", stack[-1].get("direction", "-"))
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            if stack:
                stack[-1][token] = tokens[position + 2].strip('"')
            position += 3
            continue
        if following == "(":
            end = tokens.index(")", position)
            argument = " ".join(tokens[position + 2:end]).strip('"')
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"kind": token, "name": argument}
                top_cell = token == "cell" and argument == top
                found |= top_cell
                group["top"] = top_cell or (token == "bus" and bool(stack) and stack[-1].get("top"))
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
            continue
        position += 1
    if not found:
        raise ValueError(f"{path} has no cell {top}")
    return ports


def lef_ports(path, top):
    # signal pins of the top macro; supply pins are listed apart
    ports, supplies = {}, []
    macro = None
    pin = None
    fields = {}
    found = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            found |= macro == top
        elif macro == top and words[0] == "PIN" and pin is None:
            pin, fields = words[1], {}
        elif pin and words[0] in ("DIRECTION", "USE"):
            fields[words[0]] = words[1].lower()
        elif pin and words[:2] == ["END", pin]:
            if fields.get("USE") in ("power", "ground"):
                supplies.append(pin)
            else:
                ports[pin] = fields.get("DIRECTION", "-")
            pin = None
        elif words[:2] == ["END", top]:
            macro = None
    if not found:
        raise ValueError(f"{path} has no macro {top}")
    return ports, supplies


def compare(view, reference, seen, problems):
    missing = sorted(set(reference) - set(seen))
    extra = sorted(set(seen) - set(reference))
    turned = sorted(port for port in set(reference) & set(seen) if reference[port] != seen[port])
    if missing:
        problems.append(f"{view}: {len(missing)} ports of the netlist missing: {', '.join(missing[:8])}")
    if extra:
        problems.append(f"{view}: {len(extra)} ports not in the netlist: {', '.join(extra[:8])}")
    for port in turned:
        problems.append(f"{view}: {port} is {seen[port]}, the netlist has it {reference[port]}")


def main():
    parser = argparse.ArgumentParser(description="ports of the chip's Liberty and LEF against its netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="espanola_dcc")
    arguments = parser.parse_args()

    problems = []
    try:
        reference = netlist_ports(arguments.netlist, arguments.top)
        if not reference:
            problems.append(f"{arguments.netlist}: no ports")
        for path in arguments.liberty:
            compare(path, reference, liberty_ports(path, arguments.top), problems)
        ports, supplies = lef_ports(arguments.lef, arguments.top)
        compare(arguments.lef, reference, ports, problems)
    except (OSError, ValueError) as error:
        print(f"VIEW PORTS ERROR: {error}")
        return 1
    for problem in problems:
        print(f"VIEW PORTS ERROR: {problem}")
    if problems:
        return 1
    print(f"view ports: {len(reference)} ports of {arguments.netlist} agree with {len(arguments.liberty)} "
          f"Liberty views and {arguments.lef} (supply pins {', '.join(supplies) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
