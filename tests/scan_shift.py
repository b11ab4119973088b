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
CHAINS_PER_GROUP = 4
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
  int group;
  int shift;
  logic [15:0] scan_in [0:{shifts}];

  espanola_dcc dut (.*);

  always #5 clk_core = !clk_core;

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

    // one group a test-clock cycle, in Gray order
    for (int cycle = 0; cycle < 4 * ({shifts} + 1); cycle++) begin
      group = cycle % 4;
      shift = cycle / 4;
      lnk_d[1] = group == 1 || group == 2;
      lnk_d[3] = group >= 2;
      $display("OUT %0d %0d %b", shift, group, out_d[4 * group +: 4]);
      peek(shift, group);
      if (shift < {shifts}) begin
        for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
          lnk_d[2 * chain] = scan_in[shift][chain];
        end
      end
      @(posedge clk_core);
      #3;
    end
    shifting = 0;
    $display("DONE %0.2f", $realtime);
    $finish;
  end
endmodule
"""


def load_design(arguments):
    cells = reader.read_liberty(arguments.liberty)
    design = reader.read_netlist(arguments.netlist, cells)
    return cells, design, reader.Tracer(design, cells)


def chain_plan(table, design, tracer, problems):
    # flops of each chain in table order, the parity of the scan path to
    # each of them, and the polarity of the scan-out pad
    plan = {}
    for chain in range(CHAINS):
        entries = [e for e in table.get(chain, []) if e["root"] != "lockup"]
        if not entries:
            problems.append(f"chain {chain}: not in the chain table")
            continue
        parities, parity = [], 0
        for entry in entries:
            name = entry["instance"]
            if name not in design.instances:
                problems.append(f"chain {chain}: {name} is not in the netlist")
                parities.append(parity)
                continue
            _, _, step = tracer.backward(design.pin(name, "SCD"))
            parity ^= step
            parities.append(parity)
        tail, _, out_parity = tracer.backward(design.pin(f"u_pad_out_d_{chain}", "c2p"))
        plan[chain] = {"flops": [e["instance"] for e in entries], "parity": parities,
                       "out": parities[-1] ^ out_parity, "tail": tail}
    return plan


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
    segments = [("ones", longest), ("flush", longest)] + [("random", longest)] * count + [("zeros", longest + 2)]
    for chain in plan:
        stream = []
        for kind, length in segments:
            if kind == "ones":
                stream += [1] * length
            elif kind == "zeros":
                stream += [0] * length
            elif kind == "flush":
                stream += [(i // 2) % 2 for i in range(length)]
            else:
                stream += [generator.getrandbits(1) for _ in range(length)]
        streams[chain] = stream
    total = 0
    for kind, length in segments:
        total += length
        if kind in ("ones", "random"):
            peeks.append((kind, total))
    return streams, peeks, total


def expected(stream, shifts, position, parity):
    source = shifts - 1 - position
    return (stream[source] if source >= 0 else 0) ^ parity


def write_bench(out, plan, streams, shifts, peek_points, reset_nets):
    lines = []
    for index, (_, at) in enumerate(peek_points):
        for group in range(CHAINS // CHAINS_PER_GROUP):
            chains = range(CHAINS_PER_GROUP * group, CHAINS_PER_GROUP * (group + 1))
            lines.append(f"    if (shift == {at} && group == {group}) begin")
            for chain in chains:
                bits = ", ".join(f"dut.{reader.reference(name)}.Q" for name in plan[chain]["flops"])
                lines.append(f'      $display("PEEK {index} {chain} %b", {{{bits}}});')
            lines.append("    end")
    resets = ", ".join(f"dut.{reader.reference(net)}" for net in reset_nets)
    with open(out / "patterns.hex", "w") as stream:
        for shift in range(shifts):
            word = sum(streams[c][shift] << c for c in streams)
            stream.write(f"{word:04x}\n")
    text = BENCH.format(shifts=shifts, reset_high=len(reset_nets) - 1, resets=resets,
                        peeks="\n".join(lines), patterns=(out / "patterns.hex").resolve())
    (out / "scan_tb.sv").write_text(text)


def judge(log, plan, streams, shifts, peek_points, reset_nets, reset_drivers, problems):
    outputs = {}
    peeks = {}
    moved = []
    start = None
    done = False
    for line in log.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OUT" and len(fields) == 4:
            shift, group, bits = int(fields[1]), int(fields[2]), fields[3]
            for offset in range(CHAINS_PER_GROUP):
                outputs[(CHAINS_PER_GROUP * group + offset, shift)] = bits[CHAINS_PER_GROUP - 1 - offset]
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
        for shift in range(shifts + 1):
            seen = outputs.get((chain, shift))
            source = shift - length
            if source < 0:
                continue
            want = streams[chain][source] ^ entry["out"]
            compared += 1
            if seen != str(want):
                wrong.append((shift, seen, want))
        if wrong:
            shift, seen, want = wrong[0]
            problems.append(f"chain {chain}: {len(wrong)} of {shifts + 1 - length} scan-out bits wrong, "
                            f"first after {shift} shifts ({seen}, expected {want})")
        peek_errors = 0
        for index, (kind, at) in enumerate(peek_points):
            bits = peeks.get((index, chain))
            if bits is None or len(bits) != length:
                problems.append(f"chain {chain}: no contents after the {kind} load at {at} shifts")
                peek_errors += 1
                continue
            for position, name in enumerate(entry["flops"]):
                want = expected(streams[chain], at, position, entry["parity"][position])
                if bits[position] != str(want):
                    if peek_errors < 3:
                        problems.append(f"chain {chain}: {name} (position {position}) holds {bits[position]} "
                                        f"after the {kind} load at {at} shifts, expected {want}")
                    peek_errors += 1
        rows.append((chain, chain // CHAINS_PER_GROUP, length, "inv" if entry["out"] else "true",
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
        for position, name in enumerate(entry["flops"]):
            if name in reset_drivers and position < len(bits) and bits[position] == str(1 ^ entry["parity"][position]):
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
    parser.add_argument("--chains", required=True, help="chain table written by the scan stitching")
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
        table = reader.read_chain_table(arguments.chains)
    except (OSError, ValueError) as error:
        print(f"SCAN ERROR: {error}")
        return 2
    plan = chain_plan(table, design, tracer, problems)
    if len(plan) != CHAINS:
        for problem in problems:
            print(f"error: {problem}")
        print("SCAN FAIL")
        return 1
    reset_nets, reset_drivers = reset_flops(design, tracer)
    streams, peek_points, shifts = patterns(plan, arguments.patterns, arguments.seed)
    write_bench(out, plan, streams, shifts, peek_points, reset_nets)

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

    rows, compared, held, moved = judge(run.stdout, plan, streams, shifts, peek_points, reset_nets,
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
          f"{shifts} shifts a chain, {compared} scan-out bits and {len(peek_points)} loads compared")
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
