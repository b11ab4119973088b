#!/usr/bin/env python3
import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

import netlist as reader

CHAINS = 16
RESET_PINS = ("RESET_B", "SET_B")
SOFT_RESET = re.compile(r"^u_core\.(u_rstseq\.|u_regs\.req_(link|core)_reset\$)")

BENCH = """`timescale 1ns/10ps
module scan_tb;
  logic [31:0] lnk_d = '0;
  logic lnk_frame = 0;
  logic lnk_clk = 0;
  logic clk_core = 0;
  logic rst_n = 0;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  wire [15:0] out_d;
  wire out_frame;
  wire out_busy;
  wire out_clk;
  wire spi_miso;
  bit shifting = 0;
  int slot;
  int shift;
  logic [15:0] scan_in [0:{shifts}];

  espanola_dcc dut (.*);

  always #{half_period} clk_core = !clk_core;

  // reset pins of every flop and latch
  wire [{reset_high}:0] resets = {{{resets}}};

  always @(resets) begin
    if (shifting) begin
      $display("RESET %0.2f %b", $realtime, resets);
    end
  end

  task automatic peek(input int shift, input int group);
{peeks}
  endtask

  initial begin
    $readmemh("{patterns}", scan_in);

    // test mode is entered only under reset
    #20 test_mode = 1;
    #480;
    @(posedge clk_core);
    #2 rst_n = 1;
    #1 scan_en = 1;
    $display("RESETS %b", resets);
    shifting = 1;

    // one group a test-clock cycle, each with its phase code
    for (int cycle = 0; cycle < {slots} * ({shifts} + 1); cycle++) begin
      slot = cycle % {slots};
      shift = cycle / {slots};
      $display("OUT %0d {out_format}", cycle, {outs});
      case (slot)
{slot_cases}
      endcase
      @(posedge clk_core);
      #{settle};
    end
    shifting = 0;
    $display("DONE %0.2f", $realtime);
    $finish;
  end
endmodule
"""


def read_description(path):
    # tables of the scan description, each headed by its column names
    tables = {}
    header = None
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if not line.strip():
                header = None
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                name = "cells" if "instance" in header else header[0]
                tables[name] = []
                continue
            if len(fields) != len(header):
                raise ValueError(f"{path}: {line!r} does not match the columns {', '.join(header)}")
            tables[name].append(dict(zip(header, fields)))
    missing = [name for name in ("setting", "group", "chain", "cells") if name not in tables]
    if missing:
        raise ValueError(f"{path}: no table of {', '.join(missing)}")
    return tables


def load_design(arguments):
    cells = reader.read_liberty(arguments.liberty)
    design = reader.read_netlist(arguments.netlist, cells)
    return cells, design, reader.Tracer(design, cells)


def scan_plan(tables, design, tracer, problems):
    # test clock, phase codes in edge order, and each chain's cells as
    # the description gives them
    settings = {row["setting"]: row["value"] for row in tables["setting"]}
    period = float(settings.get("test_period_ns", "0"))
    if period <= 0:
        problems.append("the description gives no test period")
    phase_pins = settings.get("phase_pins", "").split(",")
    slots = []
    for row in sorted(tables["group"], key=lambda row: float(row["edge_ns"])):
        code = {pin: row.get(pin) for pin in phase_pins}
        if not phase_pins or None in code.values():
            problems.append(f"group {row['group']}: no phase code on {', '.join(phase_pins)}")
        slots.append({"group": int(row["group"]), "code": code, "chains": []})
    edges = [float(row["edge_ns"]) for row in tables["group"]]
    if edges and sorted(edges) != [period * slot for slot in range(len(edges))]:
        problems.append(f"group edges at {edges} ns are not one test period apart")

    rows = {}
    for row in tables["cells"]:
        rows.setdefault(int(row["chain"]), []).append(row)
    plan = {}
    for row in tables["chain"]:
        chain = int(row["chain"])
        entry = {"group": int(row["group"]), "in": row["scan_in"], "out": row["scan_out"],
                 "out_parity": int(row["scan_out_polarity"] == "inverted"), "cells": []}
        # a latch follows the flop ahead of it, or the scan-in pin, as the
        # first flop does
        flops = 0
        for cell in rows.get(chain, []):
            name, kind = cell["instance"], cell["kind"]
            if name not in design.instances:
                problems.append(f"chain {chain}: {name} is not in the netlist")
            elif kind == "flop" and not tracer.is_flop(name) or kind == "latch" and not tracer.is_latch(name):
                problems.append(f"chain {chain}: {name} is no {kind} in the netlist")
            stage = flops if kind == "flop" else max(flops - 1, 0)
            flops += kind == "flop"
            entry["cells"].append({"name": name, "kind": kind, "parity": int(cell["polarity"] == "inverted"),
                                   "stage": stage})
        entry["flops"] = [cell["name"] for cell in entry["cells"] if cell["kind"] == "flop"]
        latches = len(entry["cells"]) - len(entry["flops"])
        if len(entry["flops"]) != int(row["flops"]) or latches != int(row["lockup_latches"]):
            problems.append(f"chain {chain}: {row['flops']} flops and {row['lockup_latches']} latches listed, "
                            f"{len(entry['flops'])} and {latches} in its cell order")
        if not entry["flops"]:
            problems.append(f"chain {chain}: no flops")
            continue
        plan[chain] = entry
        for slot in slots:
            if slot["group"] == entry["group"]:
                slot["chains"].append(chain)
    if len(plan) != CHAINS:
        problems.append(f"{len(plan)} chains described, the design has {CHAINS}")
    return period, slots, plan


def reset_flops(design, tracer):
    nets = sorted({design.pin(name, pin) for name, (cell, pins) in design.instances.items()
                   for pin in RESET_PINS if pins.get(pin)})
    # flops in the fan-in of a reset pin, and the soft-reset and sequence
    # registers a stage or more behind them
    drivers = {name for name in design.instances if SOFT_RESET.search(name) and tracer.is_flop(name)}
    for net in nets:
        flops, _ = tracer.reset_sources(net)
        drivers |= flops
    return nets, drivers


def patterns(plan, count, seed):
    longest = max(len(p["flops"]) for p in plan.values())
    generator = random.Random(seed)
    streams, peeks = {}, []
    # the alternating load sets every two neighbours of a chain apart, so a
    # swapped pair is found whatever the random loads hold
    segments = [("ones", longest), ("flush", longest), ("toggle", longest)] + [("random", longest)] * count \
        + [("zeros", longest + 2)]
    for chain in plan:
        stream = []
        for kind, length in segments:
            if kind == "ones":
                stream += [1] * length
            elif kind == "zeros":
                stream += [0] * length
            elif kind == "flush":
                stream += [(i // 2) % 2 for i in range(length)]
            elif kind == "toggle":
                stream += [i % 2 for i in range(length)]
            else:
                stream += [generator.getrandbits(1) for _ in range(length)]
        streams[chain] = stream
    total = 0
    for kind, length in segments:
        total += length
        if kind in ("ones", "flush", "toggle", "random"):
            peeks.append((kind, total))
    return streams, peeks, total


def expected(stream, shifts, position, parity):
    source = shifts - 1 - position
    return (stream[source] if source >= 0 else 0) ^ parity


def write_bench(out, period, slots, plan, streams, shifts, peek_points, reset_nets):
    lines = []
    for index, (_, at) in enumerate(peek_points):
        for slot in slots:
            lines.append(f"    if (shift == {at} && group == {slot['group']}) begin")
            for chain in slot["chains"]:
                bits = ", ".join(f"dut.{reader.reference(cell['name'])}.Q" for cell in plan[chain]["cells"])
                lines.append(f'      $display("PEEK {index} {chain} %b", {{{bits}}});')
            lines.append("    end")
    cases = []
    for number, slot in enumerate(slots):
        chains = slot["chains"]
        cases.append(f"        {number}: begin")
        cases += [f"          {pin} = {value};" for pin, value in slot["code"].items()]
        cases.append(f"          peek(shift, {slot['group']});")
        cases.append(f"          if (shift < {shifts}) begin")
        cases += [f"            {plan[chain]['in']} = scan_in[shift][{chain}];" for chain in chains]
        cases += ["          end", "        end"]
    resets = ", ".join(f"dut.{reader.reference(net)}" for net in reset_nets)
    with open(out / "patterns.hex", "w") as stream:
        for shift in range(shifts):
            word = sum(streams[c][shift] << c for c in streams)
            stream.write(f"{word:04x}\n")
    text = BENCH.format(shifts=shifts, reset_high=len(reset_nets) - 1, resets=resets, peeks="\n".join(lines),
                        patterns=(out / "patterns.hex").resolve(), half_period=f"{period / 2:g}",
                        settle=f"{0.3 * period:g}", slots=len(slots), slot_cases="\n".join(cases),
                        out_format="%b" * len(plan), outs=", ".join(plan[chain]["out"] for chain in sorted(plan)))
    (out / "scan_tb.sv").write_text(text)


def judge(log, slots, plan, streams, shifts, peek_points, reset_nets, reset_drivers, problems):
    place = {chain: number for number, slot in enumerate(slots) for chain in slot["chains"]}
    outputs = {}
    peeks = {}
    moved = []
    start = None
    done = False
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OUT" and len(fields) == 3:
            cycle, bits = int(fields[1]), fields[2]
            for chain, bit in zip(sorted(plan), bits):
                outputs[(chain, cycle)] = bit
        elif fields[0] == "PEEK" and len(fields) == 4:
            peeks[(int(fields[1]), int(fields[2]))] = fields[3]
        elif fields[0] == "RESETS" and len(fields) == 2:
            start = fields[1]
        elif fields[0] == "RESET" and len(fields) == 3:
            moved.append((fields[1], fields[2]))
        elif fields[0] == "DONE":
            done = True
    if not done:
        problems.append("the simulation did not finish")

    rows = []
    compared = 0
    for chain, entry in sorted(plan.items()):
        length = len(entry["flops"])
        wrong = []
        # Every cycle is compared, so that a chain whose group shifts in
        # another group's slot is seen as well.
        for cycle in range(len(slots) * (shifts + 1)):
            seen = outputs.get((chain, cycle))
            edges = (cycle - place[chain] + len(slots) - 1) // len(slots)
            source = edges - length
            if source < 0:
                continue
            want = streams[chain][source] ^ entry["out_parity"]
            compared += 1
            if seen != str(want):
                wrong.append((cycle, edges, seen, want))
        if wrong:
            cycle, edges, seen, want = wrong[0]
            problems.append(f"chain {chain}: {len(wrong)} scan-out samples wrong, first in test-clock cycle {cycle} "
                            f"after {edges} shifts ({seen}, expected {want})")
        peek_errors = 0
        for index, (kind, at) in enumerate(peek_points):
            bits = peeks.get((index, chain))
            if bits is None or len(bits) != len(entry["cells"]):
                problems.append(f"chain {chain}: no contents after the {kind} load at {at} shifts")
                peek_errors += 1
                continue
            for element, (bit, cell) in enumerate(zip(bits, entry["cells"])):
                want = expected(streams[chain], at, cell["stage"], cell["parity"])
                if bit != str(want):
                    if peek_errors < 3:
                        where = f"stage {cell['stage']}" if cell["kind"] == "flop" else f"latch after stage {cell['stage']}"
                        problems.append(f"chain {chain}: {cell['name']} (position {element}, {where}) holds {bit} "
                                        f"after the {kind} load at {at} shifts, expected {want}")
                    peek_errors += 1
        rows.append((chain, entry["group"], length, "inv" if entry["out_parity"] else "true",
                     len(wrong), peek_errors))

    if start is None or set(start) != {"1"}:
        problems.append(f"reset pins at the start of shift: {start}")
    falls = {}
    for time, bits in moved:
        for index, bit in enumerate(bits):
            if bit != "1":
                falls.setdefault(reset_nets[index], [time, 0])[1] += 1
    for net, (time, count) in sorted(falls.items()):
        problems.append(f"reset net {net} left 1 {count} times during shift, first at {time} ns")
    ones = peek_points[0][1]
    held = 0
    for chain, entry in plan.items():
        bits = peeks.get((0, chain), "")
        for position, cell in enumerate(entry["cells"]):
            if cell["name"] in reset_drivers and position < len(bits) and bits[position] == str(1 ^ cell["parity"]):
                held += 1
    chained = {name for entry in plan.values() for name in entry["flops"]}
    for name in sorted(reset_drivers - chained):
        problems.append(f"{name} drives a reset and is in no chain")
    if held != len(reset_drivers & chained):
        problems.append(f"only {held} of {len(reset_drivers)} reset-driving flops held a 1 after {ones} shifts")
    return rows, compared, held, len(moved)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--description", required=True, help="scan description of the netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the simulator")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=2, help="random patterns a chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    try:
        cells, design, tracer = load_design(arguments)
        tables = read_description(arguments.description)
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN ERROR: {error}")
        return 2
    period, slots, plan = scan_plan(tables, design, tracer, problems)
    if problems:
        for problem in problems:
            print(f"error: {problem}")
        print("SCAN FAIL")
        return 1
    reset_nets, reset_drivers = reset_flops(design, tracer)
    streams, peek_points, shifts = patterns(plan, arguments.patterns, arguments.seed)
    write_bench(out, period, slots, plan, streams, shifts, peek_points, reset_nets)

    files = [str(Path(path).resolve()) for path in arguments.models]
    files += [str(Path(arguments.netlist).resolve()), str((out / "scan_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    command = arguments.simulate.format(files=(out / "files.f").resolve(), top="scan_tb")
    try:
        run = subprocess.run(shlex.split(command), cwd=out, capture_output=True, text=True,
                             timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"SCAN ERROR: the simulator did not run: {error}")
        return 2
    (out / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 and "DONE" not in run.stdout:
        print("\n".join((run.stdout + run.stderr).splitlines()[-20:]))
        print(f"SCAN ERROR: the simulator exited with {run.returncode}")
        return 2
    if run.returncode != 0:
        problems.append(f"the simulator exited with {run.returncode}")

    rows, compared, held, moved = judge(run.stdout, slots, plan, streams, shifts, peek_points, reset_nets,
                                        reset_drivers, problems)
    notes = []
    for problem in [p for p in problems if p.startswith("reset net ")]:
        net = problem.split()[2]
        flops, ports = tracer.reset_sources(net)
        reset = sorted(i for i, pin in design.loads.get(net, []) if pin in RESET_PINS)
        notes.append(f"{net} resets {', '.join(reset[:3])}{' and more' if len(reset) > 3 else ''}, "
                     f"from {', '.join(sorted(flops | ports))}")
    print(f"{'chain':>5}  {'group':>5}  {'length':>6}  {'out':>4}  {'wrong out':>9}  {'wrong held':>10}")
    for row in rows:
        print(f"{row[0]:>5}  {row[1]:>5}  {row[2]:>6}  {row[3]:>4}  {row[4]:>9}  {row[5]:>10}")
    lengths = [row[2] for row in rows]
    print(f"lengths {min(lengths)} to {max(lengths)} ({max(lengths) / min(lengths) - 1:.1%} apart), "
          f"{shifts} shifts a chain, {compared} scan-out samples and {len(peek_points)} loads compared")
    print(f"reset pins: {len(reset_nets)} nets; {len(reset_drivers)} flops drive a reset, "
          f"{held} held a 1 after the ones load; {moved} changes of a reset pin during shift")
    print(f"reset-driving flops: {', '.join(sorted(n.split('$')[0] for n in reset_drivers))}")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"error: {problem}")
    print("SCAN FAIL" if problems else "SCAN PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
