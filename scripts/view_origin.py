#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "espanola_dcc"

# comment syntax of each text view, by suffix
COMMENTS = {".lib": ("/* ", " */"), ".lef": ("# ", ""), ".spef": ("// ", ""), ".v": ("// ", ""),
            ".sdc": ("# ", ""), ".tsv": ("# ", "")}

# speed grades by tag, with the core clock of each
GRADES = [("100", "100.2 MHz"), ("110", "110.22 MHz")]
CORNERS = [("slow", "slow, 1.08 V, 125 C"), ("typ", "typical, 1.20 V, 25 C"), ("fast", "fast, 1.32 V, -40 C")]

CONTENTS = [
    (f"{TOP}.gds", "the whole die: cells, pad ring, bond pads, seal ring and fill"),
    (f"{TOP}.lef", "abstract of the die with its pins"),
    *[(f"{TOP}_{tag}_{corner}.lib", f"timing model of the {frequency} grade at {condition}")
      for tag, frequency in GRADES for corner, condition in CORNERS],
    (f"{TOP}.v", "gate-level netlist with pads and macros, without fill and decap cells"),
    (f"{TOP}_slow.spef", "extracted wires, capacitance scaled by 1.12"),
    (f"{TOP}_typ.spef", "extracted wires"),
    (f"{TOP}_fast.spef", "extracted wires, capacitance scaled by 0.88"),
    *[(f"{TOP}_{tag}_func.sdc", f"constraints of the functional mode at the {frequency} grade, period written in")
      for tag, frequency in GRADES],
    (f"{TOP}_shift.sdc", "constraints of the shift mode, both grades"),
    (f"{TOP}_capture.sdc", "constraints of the capture mode, both grades"),
    ("pinout.tsv", "every pad with its side, order, cell, signal, direction and bond-pad centre"),
    ("scan_description.tsv", "chains with their pins, groups, stagger, phase codes and cell order"),
    (f"{TOP}_spares.tsv", "every spare cell with its cluster, place and orientation"),
    (f"{TOP}.png", "picture of the GDS, fill hidden"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def origin(arguments):
    layout = Path(arguments.layout)
    placement = layout / f"{TOP}.def"
    if not placement.exists():
        print(f"view origin: {placement} is missing")
        return 1
    try:
        commit = git("rev-parse", "--short=12", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"view origin: no commit: {error}")
        return 1
    text = (f"{TOP} views of layout {os.path.normpath(layout)} ({placement.name} sha256 {digest(placement)[:16]}) "
            f"at commit {commit}{' with uncommitted changes' if changed else ''}")
    # rewritten only when it changes, so that the views are stamped again
    # only for a new layout or commit
    out = Path(arguments.out)
    if not out.exists() or out.read_text() != text + "\n":
        out.write_text(text + "\n")
    print(f"view origin: {text}")
    return 0


def stamp(arguments):
    # text views get the origin as their first line, others are copied
    text = Path(arguments.origin).read_text().strip()
    source, target = Path(arguments.source), Path(arguments.out)
    if target.suffix not in COMMENTS:
        shutil.copyfile(source, target)
        return 0
    opening, closing = COMMENTS[target.suffix]
    with open(source, "rb") as body, open(target, "wb") as view:
        if arguments.keep_first_line:
            view.write(body.readline())
        view.write(f"{opening}{text}{closing}\n".encode())
        shutil.copyfileobj(body, view, 1 << 20)
    return 0


def readme(arguments):
    text = Path(arguments.origin).read_text().strip()
    width = max(len(name) for name, _ in CONTENTS)
    grades = " and ".join(f"{frequency} (tag {tag})" for tag, frequency in GRADES)
    lines = [f"Hand-off views of {TOP}", "", "Every view in this folder was written from one layout, which this",
             "line names. The text views carry it in a comment at their top. The GDS and the picture have",
             "no room for it, and this file stands for them.", "", f"    {text}", "",
             f"The layout is signed off at two core clocks, {grades}.",
             "The timing models and the functional SDC are written for each grade and carry its tag in",
             "their names. The functional SDC has the core period written in. The other views serve both",
             "grades.", "", f"{'file':<{width}}  content"]
    for name, content in CONTENTS:
        lines.append(f"{name:<{width}}  {content}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="origin of the hand-off views")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("origin", help="write the origin line of a layout folder")
    step.add_argument("--layout", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("stamp", help="copy a view, with the origin line on top where its format allows")
    step.add_argument("--origin", required=True)
    step.add_argument("--source", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--keep-first-line", action="store_true", help="put the origin below the source's first line")
    step = steps.add_parser("readme", help="list the views and their origin")
    step.add_argument("--origin", required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    return {"origin": origin, "stamp": stamp, "readme": readme}[arguments.step](arguments)


if __name__ == "__main__":
    sys.exit(main())
