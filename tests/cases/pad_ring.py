#!/usr/bin/env python3
import argparse
import sys

# the ring's own cells, by master name
RING = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")


def main():
    parser = argparse.ArgumentParser(description="the pad ring of a layout, without the core, as a small DEF")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, kept = [], {"COMPONENTS": [], "PINS": [], "SPECIALNETS": [], "NETS": []}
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
            if current == "COMPONENTS" and text.split()[2].startswith(RING):
                kept[current].append(text)
            elif current == "PINS":
                kept[current].append(text)
            elif current == "SPECIALNETS":
                # connections and use of each supply, without its wires
                head = text.split("+ ROUTED")[0].split("+ FIXED")[0].rstrip().rstrip(";")
                kept[current].append(head + " ;\n")
            elif current == "NETS" and " pad )" in text:
                kept[current].append(text)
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
    print(f"pad ring: {counts}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
