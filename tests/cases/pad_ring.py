#!/usr/bin/env python3
import argparse
import re
import sys

# the ring's own cells, by master name
RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
BOND = "bondpad_"


def without(text, components):
    """a net statement without its connections to the given components"""
    for term in set(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text)) & components:
        text = re.sub(r"\(\s*" + re.escape(term) + r"\s+\S+\s*\)\s*", "", text)
    return text


def main():
    parser = argparse.ArgumentParser(description="the pad ring of a layout, without the core, as a small DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, kept = [], {"COMPONENTS": [], "PINS": [], "SPECIALNETS": [], "NETS": []}
    # bond pads that the layout already holds are left out, with their
    # connections, so that the ring can be bonded again
    bond_pads = set()
    current = None
    statement = []
    with open(args.layout) as layout:
        for line in layout:
            words = line.split()
            if current is None:
                if words and words[0] in kept:
                    current = words[0]
                elif words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    header.append(line)
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if current == "COMPONENTS" and text.split()[2].startswith(BOND):
                bond_pads.add(text.split()[1])
            elif current == "COMPONENTS" and text.split()[2].startswith(RING):
                kept[current].append(text)
            elif current == "PINS":
                kept[current].append(text)
            elif current == "SPECIALNETS":
                # connections and use of each supply, without its wires
                head = text.split("+ ROUTED")[0].split("+ FIXED")[0].rstrip().rstrip(";")
                kept[current].append(head + " ;\n")
            elif current == "NETS" and " pad )" in text:
                kept[current].append(text)
    # connections to the bond pads left out (components come first in a DEF)
    for section in ("SPECIALNETS", "NETS"):
        kept[section] = [without(text, bond_pads) for text in kept[section]]
    if not header or not kept["COMPONENTS"]:
        print(f"pad ring: {args.layout} has no header or no ring cells")
        return 1

    with open(args.out, "w") as ring:
        ring.writelines(header)
        for section, statements in kept.items():
            ring.write(f"{section} {len(statements)} ;\n")
            ring.writelines(statements)
            ring.write(f"END {section}\n")
        ring.write("END DESIGN\n")
    counts = ", ".join(f"{len(statements)} {section.lower()}" for section, statements in kept.items())
    print(f"pad ring: {counts}, {len(bond_pads)} bond pads left out, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
