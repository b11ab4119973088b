#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_layout

PLACE = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) \S+ ;)$")


def components(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return range(start + 1, end)


def cluster_of(lines, rows, prefix):
    for index in rows:
        match = PLACE.match(lines[index])
        if match and match.group(2).startswith(prefix):
            return match.group(2).split("_")[1]
    raise ValueError(f"no spare cell named {prefix}*")


def into_channel(lines, rows, scale):
    # every cell of the first grid cluster, kept in its shape, to the
    # middle of the channel between the two lowest banks
    sizes, _ = check_layout.read_lef_sizes(check_layout.LEFS)
    banks = {}
    for index in rows:
        match = PLACE.match(lines[index])
        bank = re.match(r"u_core\.u_bank([01])\.u_macro$", match.group(2).replace("\\", "")) if match else None
        if bank:
            place = (match.group(3), "FIXED", int(match.group(4)) / scale, int(match.group(5)) / scale,
                     match.group(6).split()[1])
            banks[bank.group(1)] = check_layout.box_of({"components": {"bank": place}}, sizes, "bank")
    if len(banks) != 2:
        raise ValueError("the layout lacks u_bank0 or u_bank1")
    target = ((banks["0"][0] + banks["0"][2]) / 2, (banks["0"][3] + banks["1"][1]) / 2)
    cluster = cluster_of(lines, rows, "spare_g")
    members = [index for index in rows if PLACE.match(lines[index]) and
               PLACE.match(lines[index]).group(2).startswith(f"spare_{cluster}_")]
    xs = [int(PLACE.match(lines[index]).group(4)) for index in members]
    ys = [int(PLACE.match(lines[index]).group(5)) for index in members]
    shift_x = round(target[0] * scale) - (min(xs) + max(xs)) // 2
    shift_y = round(target[1] * scale) - (min(ys) + max(ys)) // 2
    for index in members:
        match = PLACE.match(lines[index])
        lines[index] = f"{match.group(1)}{int(match.group(4)) + shift_x} {int(match.group(5)) + shift_y}{match.group(6)}"
    return f"spare cluster {cluster} moved into the channel between u_bank0 and u_bank1"


def short_of_mix(lines, rows):
    cluster = cluster_of(lines, rows, "spare_c")
    for index in rows:
        match = PLACE.match(lines[index])
        if match and match.group(2).startswith(f"spare_{cluster}_") and match.group(3) == "sg13g2_xor2_1":
            del lines[index]
            return f"spare cluster {cluster} without its {match.group(2)}"
    raise ValueError(f"spare cluster {cluster} has no xor2")


def onto_core_root(lines):
    # the gate of the first cluster on the link root, moved to the core
    # root's gate of the same group
    for index, line in enumerate(lines):
        gate = re.search(r"\( (spare_\w+_slgcp_1_0) CLK \)", line)
        if gate is None:
            continue
        start = index
        while not lines[start].lstrip().startswith("- "):
            start -= 1
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        root = re.search(r"\( u_core\.u_clk_rst\.u_gate_link(\d)\.u_cell GCLK \)", " ".join(lines[start:end + 1]))
        if root is None:
            continue
        lines[index] = line.replace(gate.group(0), "")
        core = f"( u_core.u_clk_rst.u_gate_core{root.group(1)}.u_cell GCLK )"
        target = next(number for number, text in enumerate(lines) if core in text)
        lines[target] = lines[target].replace(core, f"{core} {gate.group(0)}")
        return f"the gate {gate.group(1)} moved from the link root to the core root"
    raise ValueError("no spare gate on the link root")


def layout(arguments):
    lines = Path(arguments.layout).read_text().splitlines()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:40])).group(1))
    rows = components(lines)
    out = Path(arguments.out)
    shutil.copyfile(arguments.chains, out.with_suffix(".tsv"))
    if arguments.fault == "channel":
        text = into_channel(lines, rows, scale)
    elif arguments.fault == "mix":
        text = short_of_mix(lines, rows)
    elif arguments.fault == "root":
        text = onto_core_root(lines)
    else:
        chains = Path(arguments.chains).read_text().splitlines()
        index = next(index for index, line in enumerate(chains) if "\tspare_" in line)
        text = f"spare flop {chains[index].split()[-1]} taken out of the chain table"
        del chains[index]
        out.with_suffix(".tsv").write_text("\n".join(chains) + "\n")
    out.with_suffix(".def").write_text("\n".join(lines) + "\n")
    print(text)
    return 0


def listing(arguments):
    # one spare moved by ten sites in the list and another left out
    lines = Path(arguments.list).read_text().splitlines()
    rows = [index for index, line in enumerate(lines) if line.startswith("spare_") or "\tspare_" in line]
    if len(rows) < 2:
        raise ValueError(f"{arguments.list} lists fewer than two spare cells")
    header = next(line for line in lines if not line.startswith("#")).split("\t")
    moved = lines[rows[0]].split("\t")
    column = header.index("x_um")
    moved[column] = f"{float(moved[column]) + 4.8:.3f}"
    lines[rows[0]] = "\t".join(moved)
    dropped = lines[rows[1]].split("\t")[header.index("instance")]
    del lines[rows[1]]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{moved[header.index('instance')]} x_um {moved[column]}")
    print(f"{dropped} left out")
    return 0


def main():
    parser = argparse.ArgumentParser(description="faults of the spare cells for the checks' cases")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("layout", help="a placed DEF and chain table with one fault, as OUT.def and OUT.tsv")
    step.add_argument("--def", dest="layout", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--fault", choices=["channel", "mix", "root", "chain"], required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("list", help="a list of spare cells with one cell moved and one left out")
    step.add_argument("--list", required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"layout": layout, "list": listing}[arguments.step](arguments)
    except (OSError, ValueError, StopIteration) as error:
        print(f"spare faults: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
