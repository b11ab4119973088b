#!/usr/bin/env python3
"""Fault detection of the memory self-test on memories with injected faults.

The controller and the compare groups of rtl/ run one full-range test on
many 512x32 and 1024x64 memory models at once, each with one fault or none.
A cell is one bit of one word, written address.lane. The fault classes are:

stuck-at <0>, <1> (SAF)
    The cell always holds and reads the value. Writes of the other value
    have no effect.

transition <up>, <down> (TF)
    The cell cannot rise from 0 to 1 (up) or fall from 1 to 0 (down). Such a
    write leaves the old value, and every other write works.

state coupling in a word <x;y> (intra-word CFst)
    Victim lane v of one word is forced to y in every write of that word
    that leaves aggressor lane a of the same word at x. The lane pairs are
    (j, j XOR 2^k) for every k below log2 of the width, in both orders, and
    pairs that differ in two or more lane bits.

inversion coupling <up;inv>, <down;inv> (CFin)
    A write that takes the aggressor cell from 0 to 1 (up) or from 1 to 0
    (down) inverts the victim cell, which lies in another word.

idempotent coupling <up;0>, <up;1>, <down;0>, <down;1> (CFid)
    Such an aggressor transition forces the victim cell in another word to
    the value given.

state coupling between words <x;y> (inter-word CFst)
    While the aggressor cell holds x, the victim cell in another word is
    forced to y: a victim write of the other value stores y, and an aggressor
    write that leaves x sets the victim to y.

For the three coupling classes between words, "below" means that the
aggressor's address is lower than the victim's and "above" that it is higher.
Aggressor and victim lie in the same lane (bit line) or in different lanes.

address decoder faults (AF), address A and another address B, below (B < A)
or above (B > A), at both ends of the address range and in the middle:

no cell
    Address A reaches no cell. A write at A is lost and a read at A returns
    a constant word (all 0 or all 1, by fault). Cell A is reached by no
    address.
other cell
    Address A reaches cell B instead of its own, so cell B is reached by
    both addresses and cell A by none.
two cells
    Address A reaches its own cell and cell B. A write at A writes both, a
    read at A returns the wired AND or OR (by fault) of both, and address B
    reaches cell B alone.
two addresses, one cell
    The word lines of A and B are joined, so either address reaches both
    cells, which then act as one cell reached by two addresses. Reads return
    the wired AND or OR of both. The fault is the same with A and B swapped,
    so it has no direction.

Every fault must set its macro's flag by DONE, every fault-free macro must
pass, and the run must take 70 N + 9 cycles.
"""
import argparse
import random
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

NONE = 0
STUCK_AT = 1
TRANSITION = 2
STATE_IN_WORD = 3
INVERSION = 4
IDEMPOTENT = 5
STATE = 6
NO_CELL = 7
OTHER_CELL = 8
TWO_CELLS = 9
SHARED_CELLS = 10

SHAPES = {
    "narrow": {"name": "512x32", "words": 512, "bits": 32},
    "wide": {"name": "1024x64", "words": 1024, "bits": 64},
}

FAULT_FREE = 8
BATCH = 48
SIMPLE_FAULTS = 24
WORD_FAULTS = 16
COUPLING_FAULTS = 12
DECODER_FAULTS = 12
NO_CELL_FAULTS = 16

FAULT_FREE_ROW = ("fault-free, passed", "", "")

RTL_FILES = ["dcc_pkg.sv", "clock_gate.sv", "mbist_ctl.sv", "mbist_group.sv"]
HARNESS_FILES = ["tests/mbist_fault_memory.sv", "tests/mbist_faults.sv"]


@dataclass
class Fault:
    row: tuple
    kind: int
    cell_address: int = 0
    cell_bit: int = 0
    other_address: int = 0
    other_bit: int = 0
    value_x: int = 0
    value_y: int = 0
    option: int = 0

    def word(self):
        flags = self.value_x | self.value_y << 1 | self.option << 2
        return (self.kind << 56 | self.cell_address << 40 | self.cell_bit << 32
                | self.other_address << 16 | self.other_bit << 8 | flags)

    def describe(self):
        cell = f"{self.cell_address}.{self.cell_bit}"
        other = f"{self.other_address}.{self.other_bit}"
        if self.kind in (STUCK_AT, TRANSITION):
            return f"cell {cell}"
        if self.kind == STATE_IN_WORD:
            return f"word {self.cell_address} aggressor lane {self.other_bit} victim lane {self.cell_bit}"
        if self.kind in (INVERSION, IDEMPOTENT, STATE):
            return f"aggressor {other} victim {cell}"
        if self.kind == NO_CELL:
            return f"address {self.cell_address} reads {'ones' if self.option else 'zeros'}"
        wired = "OR" if self.option else "AND"
        return f"address {self.cell_address} other {self.other_address} wired {wired}"


def rows():
    table = [FAULT_FREE_ROW]
    table += [("stuck-at", kind, "") for kind in ("<0>", "<1>")]
    table += [("transition", kind, "") for kind in ("<up>", "<down>")]
    table += [("state coupling in a word", f"<{x};{y}>", "") for x in (0, 1) for y in (0, 1)]
    for name, kinds in (("inversion coupling", ["<up;inv>", "<down;inv>"]),
                        ("idempotent coupling", [f"<{t};{y}>" for t in ("up", "down") for y in (0, 1)]),
                        ("state coupling between words", [f"<{x};{y}>" for x in (0, 1) for y in (0, 1)])):
        table += [(name, kind, side) for kind in kinds for side in ("below", "above")]
    table.append(("address decoder, no cell", "", ""))
    for name in ("other cell", "two cells"):
        table += [(f"address decoder, {name}", "", side) for side in ("below", "above")]
    table.append(("address decoder, two addresses, one cell", "", ""))
    return table


def other_lane(random_source, bits, lane):
    # lanes that differ in two or more bits, so not a single-bit XOR pair
    while True:
        other = random_source.randrange(bits)
        if bin(other ^ lane).count("1") >= 2:
            return other


def simple_sites(random_source, words, bits, count):
    top = bits - 1
    sites = [(0, 0), (0, top), (words - 1, 0), (words - 1, top)]
    sites += [(random_source.randrange(words), lane) for lane in (0, 0, top, top)]
    while len(sites) < count:
        sites.append((random_source.randrange(words), random_source.randrange(bits)))
    return sites


def word_sites(random_source, words, bits, count):
    top = bits - 1
    sites = []
    for k in range(bits.bit_length() - 1):
        lane = 0 if k == 0 else top if k == 1 else random_source.randrange(bits)
        pair = (lane, lane ^ (1 << k))
        if k % 2:
            pair = pair[::-1]
        sites.append(pair)
    while len(sites) < count:
        lane = random_source.randrange(bits)
        sites.append((lane, other_lane(random_source, bits, lane)))
    addresses = [0, words - 1] + [random_source.randrange(words) for _ in range(count - 2)]
    return [(address, aggressor, victim) for address, (aggressor, victim) in zip(addresses, sites)]


def coupling_sites(random_source, words, bits, side, count):
    # (aggressor address, aggressor lane, victim address, victim lane), the
    # pairs of one bit line first
    top = bits - 1
    middle = words // 2
    low = [(0, 0, 1, 0), (middle - 1, 0, middle, 0), (words - 2, top, words - 1, top)]
    distance = 1 << random_source.randrange(1, words.bit_length() - 1)
    victim = random_source.randrange(distance, words)
    low.append((victim - distance, 0, victim, 0))
    lane = random_source.randrange(bits)
    victim = random_source.randrange(1, words)
    low.append((random_source.randrange(victim), lane, victim, lane))
    while len(low) < count:
        victim = random_source.randrange(1, words)
        lane = random_source.randrange(bits)
        low.append((random_source.randrange(victim), other_lane(random_source, bits, lane), victim, lane))
    if side == "below":
        return low
    return [(victim, victim_lane, aggressor, aggressor_lane) for aggressor, aggressor_lane, victim, victim_lane in low]


def decoder_sites(random_source, words, side, count):
    # (address, other address) with the other address below
    middle = random_source.randrange(words // 4, 3 * words // 4)
    step = 1 << random_source.randrange(1, words.bit_length() - 1)
    pairs = [(1, 0), (2, 0), (words - 1, words - 2), (words - 1, words - 1 - step),
             (middle, middle - 1), (middle, middle - step)]
    while len(pairs) < count:
        address = random_source.randrange(1, words)
        pairs.append((address, random_source.randrange(address)))
    if side == "below":
        return pairs
    return [(words - 1 - address, words - 1 - other) for address, other in pairs]


def generate(shape, random_source):
    words = SHAPES[shape]["words"]
    bits = SHAPES[shape]["bits"]
    faults = []

    # cells
    for value in (0, 1):
        row = ("stuck-at", f"<{value}>", "")
        for address, lane in simple_sites(random_source, words, bits, SIMPLE_FAULTS):
            faults.append(Fault(row, STUCK_AT, address, lane, value_y=value))
    for value, kind in ((1, "<up>"), (0, "<down>")):
        row = ("transition", kind, "")
        for address, lane in simple_sites(random_source, words, bits, SIMPLE_FAULTS):
            faults.append(Fault(row, TRANSITION, address, lane, value_x=value))

    # coupling in a word
    for x in (0, 1):
        for y in (0, 1):
            row = ("state coupling in a word", f"<{x};{y}>", "")
            for address, aggressor, victim in word_sites(random_source, words, bits, WORD_FAULTS):
                faults.append(Fault(row, STATE_IN_WORD, address, victim, address, aggressor, x, y))

    # coupling between words
    couplings = [("inversion coupling", "<up;inv>", INVERSION, 1, 0),
                 ("inversion coupling", "<down;inv>", INVERSION, 0, 0)]
    couplings += [("idempotent coupling", f"<{name};{y}>", IDEMPOTENT, x, y)
                  for name, x in (("up", 1), ("down", 0)) for y in (0, 1)]
    couplings += [("state coupling between words", f"<{x};{y}>", STATE, x, y) for x in (0, 1) for y in (0, 1)]
    for name, kind_name, kind, x, y in couplings:
        for side in ("below", "above"):
            row = (name, kind_name, side)
            for aggressor, aggressor_lane, victim, victim_lane in coupling_sites(random_source, words, bits, side,
                                                                                 COUPLING_FAULTS):
                faults.append(Fault(row, kind, victim, victim_lane, aggressor, aggressor_lane, x, y))

    # address decoder
    row = ("address decoder, no cell", "", "")
    addresses = [0, 1, words // 2, words - 2, words - 1]
    addresses += [random_source.randrange(words) for _ in range(NO_CELL_FAULTS - len(addresses))]
    for index, address in enumerate(addresses):
        faults.append(Fault(row, NO_CELL, address, option=index % 2))
    for name, kind in (("other cell", OTHER_CELL), ("two cells", TWO_CELLS)):
        for side in ("below", "above"):
            row = (f"address decoder, {name}", "", side)
            for index, (address, other) in enumerate(decoder_sites(random_source, words, side, DECODER_FAULTS)):
                faults.append(Fault(row, kind, address, 0, other, 0, option=index % 2))
    row = ("address decoder, two addresses, one cell", "", "")
    for side in ("below", "above"):
        for index, (address, other) in enumerate(decoder_sites(random_source, words, side, DECODER_FAULTS)):
            faults.append(Fault(row, SHARED_CELLS, address, 0, other, 0, option=index % 2))

    # fault-free macros, two of them side by side in one bank group
    random_source.shuffle(faults)
    places = [0, 1] + random_source.sample(range(2, len(faults)), FAULT_FREE - 2)
    for place in sorted(places):
        faults.insert(place, Fault(FAULT_FREE_ROW, NONE))
    while len(faults) % BATCH:
        faults.append(Fault(FAULT_FREE_ROW, NONE))
    return faults


def build(arguments, out):
    rtl = Path(arguments.rtl)
    files = [Path(name) for name in arguments.models] + [rtl / name for name in RTL_FILES]
    files += [Path(name) for name in HARNESS_FILES]
    for path in files:
        if not path.is_file():
            raise OSError(f"{path} is missing")
    command = [arguments.verilator, "--binary", "--timing", "--assert", "-j", str(arguments.threads),
               "--Mdir", str(out / "obj"), "--top-module", "mbist_faults", "-o", "mbist_faults",
               f"-GNARROW={BATCH}", f"-GWIDE={BATCH // 2}",
               "--timescale", "1ns/1ps", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN"]
    command += [str(path.resolve()) for path in files]
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
    if status != 0:
        tail = (out / "build.log").read_text().splitlines()[-10:]
        raise RuntimeError("build failed:\n" + "\n".join(tail))
    return out / "obj" / "mbist_faults"


def run(arguments, binary, out, batch):
    command = [str(binary), f"+narrow={out / f'narrow_{batch}.hex'}", f"+wide={out / f'wide_{batch}.hex'}",
               f"+first={arguments.first}", f"+last={arguments.last}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        log, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        log, status = "", None
    (out / f"run_{batch}.log").write_text(log)
    return log, status


def judge(log, status, batch, arguments):
    problems = []
    flags = {"narrow": {}, "wide": {}}
    cycles = None
    ended = False
    if status is None:
        return flags, [f"batch {batch}: simulation timed out"]
    for line in log.splitlines():
        words = line.split()
        if not words or words[0] != "MBIST":
            continue
        if words[1] == "FLAG" and len(words) == 6 and words[2] in flags:
            flags[words[2]][batch * BATCH + int(words[3])] = (int(words[4]), int(words[5]))
        elif words[1] == "CYCLES" and len(words) == 8:
            cycles = (int(words[3]), int(words[5]), int(words[7]))
        elif words[1] == "END":
            ended = True
        else:
            problems.append(f"batch {batch}: {line}")
    if status != 0:
        problems.append(f"batch {batch}: simulation exit {status}")
    if not ended:
        problems.append(f"batch {batch}: no end of run (watchdog or crash): " + " | ".join(log.splitlines()[-3:]))
        return flags, problems

    size = (arguments.last - arguments.first) % 1024 + 1
    rule = 70 * size + 9
    if cycles is None:
        problems.append(f"batch {batch}: no cycle count")
    elif cycles != (rule, rule, rule):
        problems.append(f"CYCLES batch {batch}: controller {cycles[0]} counted {cycles[1]}, 70 N + 9 = {rule}")
    for shape in flags:
        if len(flags[shape]) != BATCH:
            problems.append(f"batch {batch}: {len(flags[shape])} {shape} flags for {BATCH} macros")
    return flags, problems


def review(faults, flags):
    problems = []
    for shape, listed in faults.items():
        absent = sum(1 for index in range(len(listed)) if index not in flags[shape])
        if absent:
            problems.append(f"{SHAPES[shape]['name']}: no flag for {absent} of {len(listed)} macros")
        for index, fault in enumerate(listed):
            if index not in flags[shape]:
                continue
            at_done, later = flags[shape][index]
            if at_done != later:
                problems.append(f"LATE {SHAPES[shape]['name']} macro {index} flag {at_done} at DONE, {later} after")
            if fault.kind == NONE and at_done:
                problems.append(f"FALSE FAIL {SHAPES[shape]['name']} fault-free macro {index}")
    return problems


def table(faults, flags):
    lines = []
    header = f"{'class':40s} {'kind':11s} {'other':6s}"
    for shape in SHAPES.values():
        header += f" {shape['name'] + ' found':>15s}"
    lines.append(header)
    missed = []
    for row in rows():
        text = f"{row[0]:40s} {row[1]:11s} {row[2]:6s}"
        for shape in SHAPES:
            listed = [(index, fault) for index, fault in enumerate(faults[shape]) if fault.row == row]
            if row == FAULT_FREE_ROW:
                found = sum(1 for index, _ in listed if flags[shape].get(index, (1, 1))[0] == 0)
            else:
                found = sum(1 for index, _ in listed if flags[shape].get(index, (0, 0))[0] == 1)
                for index, fault in listed:
                    if flags[shape].get(index, (1, 1))[0] == 0:
                        missed.append((row, shape, fault))
            text += f" {f'{found} of {len(listed)}':>15s}"
        lines.append(text.rstrip())
    return lines, missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", default="build/faults/rtl")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--last", type=int, default=1023)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models, for the clock gates")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    random_source = random.Random(arguments.seed)
    faults = {shape: generate(shape, random_source) for shape in SHAPES}
    counts = {shape: len(listed) for shape, listed in faults.items()}

    batches = len(faults["narrow"]) // BATCH
    for shape, listed in faults.items():
        for batch in range(batches):
            part = listed[batch * BATCH:(batch + 1) * BATCH]
            (out / f"{shape}_{batch}.hex").write_text("".join(f"{fault.word():016x}\n" for fault in part))

    start = time.monotonic()
    try:
        binary = build(arguments, out)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"mbist faults: {error}")
        print("mbist faults: FAILED")
        return 1
    built = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda batch: run(arguments, binary, out, batch), range(batches)))
    finished = time.monotonic()

    flags = {"narrow": {}, "wide": {}}
    problems = []
    for batch, (log, status) in enumerate(results):
        found, trouble = judge(log, status, batch, arguments)
        problems += trouble
        for shape in flags:
            flags[shape].update(found[shape])
    problems += review(faults, flags)

    lines, missed = table(faults, flags)
    print("\n".join(lines))
    with open(out / "faults.tsv", "w") as stream:
        stream.write("shape\tmacro\tclass\tkind\tother\tfault\tflag\n")
        for shape, listed in faults.items():
            for index, fault in enumerate(listed):
                flag = flags[shape].get(index, ("-", "-"))[0]
                stream.write(f"{shape}\t{index}\t{fault.row[0]}\t{fault.row[1]}\t{fault.row[2]}\t"
                             f"{fault.describe()}\t{flag}\n")
    for row, shape, fault in missed:
        problems.append(f"MISSED {SHAPES[shape]['name']} {' '.join(part for part in row if part)}: "
                        f"{fault.describe()} not detected")
    print(f"build {built - start:.0f} s, {batches} runs {finished - built:.0f} s, "
          f"{counts['narrow']} macros 512x32 and {counts['wide']} macros 1024x64")
    for problem in problems:
        print(problem)
    if problems:
        print("mbist faults: FAILED")
        return 1
    print("mbist faults: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
