#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

RESET_NS = 1000
RUN_NS = 9000
MIN_OUT_CLK_EDGES = 100

BENCH = """`timescale 1ns/1ps
module xprop_tb;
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
  wire miso_enable = dut.u_pad_spi_miso.c2p_en;
{watch_wires}  bit checking = 0;
  int out_clk_edges = 0;

  espanola_dcc dut (.*);

  // every clock runs from the start
  always #4.99 clk_core = !clk_core;
  always #6.2375 lnk_clk = !lnk_clk;
  always #50 spi_sclk = !spi_sclk;

  always @(posedge out_clk) out_clk_edges++;

  task automatic check(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      $display("UNKNOWN %s %0.3f %b", name, $realtime, value);
    end
  endtask

  always @(out_frame or out_busy or out_clk or miso_enable or out_d or checking or clk_core) begin
    if (checking) begin
      check("out_frame", {{15'b0, out_frame}});
      check("out_busy", {{15'b0, out_busy}});
      check("out_clk", {{15'b0, out_clk}});
      check("spi_miso_enable", {{15'b0, miso_enable}});
      if (out_frame === 1'b0) begin
        check("out_d", out_d);
      end
{watch_checks}    end
  end

  initial begin
    #{reset_ns};
    rst_n = 1;
    checking = 1;
    #{run_ns};
    $display("OUT_CLK_EDGES %0d", out_clk_edges);
    $display("DONE %0.3f", $realtime);
    $finish;
  end
endmodule
"""


def drop_reset(files, target, out):
    # copy the RTL and take the reset value of one register away
    module, register = target.split(".")
    copies = []
    dropped = 0
    for path in files:
        copy = out / "rtl" / Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(str(copy.resolve()))
        if Path(path).stem != module:
            continue
        lines = copy.read_text().splitlines(keepends=True)
        kept = []
        in_reset = False
        for line in lines:
            if re.search(r"\bif\s*\(\s*!\s*\w*rst\w*\s*\)\s*begin", line):
                in_reset = True
            elif in_reset and re.match(r"\s*end\b", line):
                in_reset = False
            elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
                dropped += 1
                continue
            kept.append(line)
        copy.write_text("".join(kept))
    if dropped != 1:
        raise ValueError(f"{dropped} reset assignments of {target} found, expected one")
    return copies


def drop_netlist_reset(netlist, register, out):
    # copy the netlist with the register's flop holding its first value: the
    # reset pin tied high and the data pin fed from its own output
    text = Path(netlist).read_text()
    # a register of the RTL keeps its name with a suffix, a spare flop is a plain identifier
    name = re.compile(r"(?:\\" + re.escape(register) + r"(\[\d+\])?\$\S*|(?<=\s)" + re.escape(register) + r")\s+\(([^;]*)\);")
    found = list(name.finditer(text))
    if len(found) != 1:
        raise ValueError(f"{len(found)} flops of {register} found, expected one")
    pins = found[0].group(2)
    output = re.search(r"\.Q\(([^()]*)\)", pins)
    if output is None or ".RESET_B(" not in pins or ".D(" not in pins:
        raise ValueError(f"the flop of {register} lacks Q, D or RESET_B")
    pins = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", pins)
    pins = re.sub(r"\.D\([^()]*\)", lambda match: f".D({output.group(1)})", pins)
    start, end = found[0].span(2)
    copy = out / "netlist.v"
    copy.write_text(text[:start] + pins + text[end:])
    return [str(copy.resolve())]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models for the simulator")
    parser.add_argument("--simulate", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="a gate netlist of the chip in place of the RTL")
    parser.add_argument("--drop-reset", metavar="MODULE.REGISTER",
                        help="remove this register's reset first (with --netlist, its flop also holds its first value)")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--watch", nargs="*", default=[], metavar="NAME=PATH",
                        help="inner signals that must be known after reset too, by their path below the chip")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.netlist:
            sources = [str(Path(arguments.netlist).resolve())]
            if arguments.drop_reset:
                sources = drop_netlist_reset(arguments.netlist, arguments.drop_reset, out)
                print(f"{arguments.drop_reset} holds its first value in {sources[0]}")
        else:
            with open(arguments.design) as stream:
                design = json.load(stream)
            sources = [str(Path(path).resolve()) for path in design["files"]]
            if arguments.drop_reset:
                sources = drop_reset(sources, arguments.drop_reset, out)
                print(f"reset of {arguments.drop_reset} removed in {out / 'rtl'}")
    except (OSError, ValueError, KeyError) as error:
        print(f"XPROP ERROR: {error}")
        return 2

    watches = []
    for watch in arguments.watch:
        name, separator, path = watch.partition("=")
        if not separator or not re.fullmatch(r"\w+", name) or not path:
            print(f"XPROP ERROR: --watch {watch} is not NAME=PATH")
            return 2
        watches.append((name, path))
    watch_wires = "".join(f"  wire watch_{name} = dut.{path};\n" for name, path in watches)
    watch_checks = "".join(f'      check("{name}", {{15\'b0, watch_{name}}});\n' for name, _ in watches)
    (out / "xprop_tb.sv").write_text(BENCH.format(reset_ns=RESET_NS, run_ns=RUN_NS, watch_wires=watch_wires,
                                                  watch_checks=watch_checks))
    files = [str(Path(path).resolve()) for path in arguments.models] + sources
    files.append(str((out / "xprop_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    command = arguments.simulate.format(files=(out / "files.f").resolve(), top="xprop_tb")
    try:
        run = subprocess.run(shlex.split(command), cwd=out, capture_output=True, text=True,
                             timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"XPROP ERROR: the simulator did not run: {error}")
        return 2
    log = run.stdout + run.stderr
    (out / "sim.log").write_text(log)
    if "DONE" not in run.stdout:
        print("\n".join(log.splitlines()[-20:]))
        print(f"XPROP ERROR: the simulation did not finish (exit {run.returncode})")
        return 2

    problems = []
    unknown = defaultdict(list)
    edges = 0
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["UNKNOWN"] and len(fields) == 4:
            unknown[fields[1]].append((float(fields[2]), fields[3]))
        elif fields[:1] == ["OUT_CLK_EDGES"]:
            edges = int(fields[1])
    if run.returncode != 0:
        problems.append(f"the simulator exited with {run.returncode}")
    if edges < MIN_OUT_CLK_EDGES:
        problems.append(f"out_clk rose only {edges} times")
    signals = ["out_frame", "out_busy", "out_clk", "spi_miso_enable", "out_d"] + [name for name, _ in watches]
    print(f"rst_n low for {RESET_NS} ns, then {RUN_NS} ns with every clock running; out_clk rose {edges} times")
    print(f"{'output':<16}  {'unknown':>7}  first")
    for signal in signals:
        seen = unknown.get(signal, [])
        first = f"{seen[0][0]:.3f} ns ({seen[0][1]})" if seen else "-"
        print(f"{signal:<16}  {len(seen):>7}  {first}")
        if seen:
            problems.append(f"{signal} unknown {len(seen)} times after reset, first at {seen[0][0]:.3f} ns")
    for problem in problems:
        print(f"error: {problem}")
    print("XPROP FAIL" if problems else "XPROP PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
