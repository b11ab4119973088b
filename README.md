# Espanola-DCC

Espanola-DCC is the data concentrator of a calorimeter front-end board. It takes one event per
trigger accept from each of eight 4-bit readout links (80.16 MHz), averages the common mode over
groups of links, removes the channels below their thresholds, packs the kept channels of each link
into a sub-packet with its channel map and CRC-32, buffers the events in four 1024x64 SRAM banks and
sends them on a 16-bit output with a forwarded clock of half the core clock. Registers and the
coefficient memory are reached over SPI. The chip is one flat level, `espanola_dcc`, in IHP SG13G2
with nine SRAMs and a 77-pad ring. Its core clock is 100.2 MHz, or 110.22 MHz in the faster speed
grade.

![layout](doc/layout.png)

The final GDS of layout mbist-a (release 3.0 in progress, [runs/mbist-01.rst](runs/mbist-01.rst))
with its pad ring, 77 bond pads and seal ring, drawn with the fill hidden by `scripts/gds_picture.py`.
The spare cells, the scan-in gates and the self-test's registers are too small to show at this scale.

## Targets and results

The main line is release 3.0 in progress: release 2.1 with a memory built-in self-test of the nine
SRAMs (a March test through their BIST ports, started and read over SPI). Its RTL is frozen at
52cfe8a, and its first full layout, mbist-a (commit 918a383), is **not signed off**. Release 2.1
(c1f1577, run rel21) stays the signed-off release, and its targets and results are in
[runs/release-2.1.rst](runs/release-2.1.rst). The figures below are of mbist-a, from the sign-off
runs sig30 (both grades, from a clean checkout of 911fa39 with the bench of fa55d3c) and the
records that the run column names. Power is computed at the typical corner only and is an estimate.

| target | limit | 100.2 MHz | 110.22 MHz | run |
|---|---|---|---|---|
| SIGNOFF PASS, both grades on one layout | every check, or a listed miss | open: `goals` (die area, listed), 27 passed | open: `goals` (die area, listed), 27 passed | sig30 |
| function: bench, gate-level runs, rtl, equiv | every run | 17 of 17 bench items; gatesim 24 of 24 | 17 of 17; gatesim 24 of 24 | sig30 |
| memory self-test, full pass | done in exactly 70 N + 9 cycles, no flag | 71,689 cycles, flags 0 (`spi`) | same | sig30 |
| memory self-test, diagnostics | each raises its own macro's flag alone | all 9 macros, and 8 cases that must change nothing | same | sig30 |
| self-test fault classes on a faulty memory model | every injected fault found | 488 of 488 on each shape, 40 fault-free pass | - | `make check-mbist-faults` |
| release 2.1's bench on the 3.0 RTL | every run passes | 12 of 12 | 12 of 12 | `make check-bench-2.1` |
| coverage, lines and branches | at least 90% | 99.85%, 99.84% | 100%, 100% | sig30 |
| mutants, all and control | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sig30 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | 316 | sig30 |
| setup, every mode and corner, sign-off's cells | no negative slack; each class of `runs/speed-03.rst` within 0.05 ns of rel21; the test logic at least +0.25 ns | +0.235 ns (shift) | +0.053 ns (func, a bank group's fail flag from the diagnostic's configuration); five classes lost over 0.05 ns | sig30, mbist-01 |
| setup and hold by the kit's 0.1.4 cells at 9.072 ns | no negative slack | - | setup -0.114 ns (func, the same fail flag), hold +0.110 ns (fast) | kit30 |
| hold, every mode and corner | no negative slack | +0.113 ns | +0.113 ns | sig30 |
| sustained workload's power, the test idle | within 2% of rel21's 37.90 and 40.60 mW | 40.70 mW (+7.4%) | 43.64 mW (+7.5%) | sig30 |
| static IR drop, sustained run | at most 1.6% at its power | 0.224% (2.69 mV) | 0.237% (2.85 mV) | sig30 |
| static IR drop, shift workload | at most 1.6% at its power | 0.164% (1.97 mV) at 21.93 mW | same layout and test clock | shift30 |
| static IR drop, self-test workload (all macros at once) | at most 1.6% at its power | - | 0.574% (6.89 mV) at 80.11 mW (typical corner, an estimate) | mbist_power |
| core-domain skew, func | at most 0.6 ns | 0.346 ns at slow, 0.155 ns at fast | same layout | mbist-a own checks |
| hold buffers | under 8% of cell area | 3.50% | same layout | mbist-a own checks |
| scan | 16 chains within 5%, four groups | 384 to 385, shift simulation passes | same layout | mbist-a own checks |
| four-state check, RTL and netlists, the BIST enables included | no unknown after reset | pass | same | mbist-a own checks |
| utilization, placed cells and macros | 56% within one point placed | 56.09% placed, 57.09% routed | same layout | mbist-a, sig30 |
| die area | at most 7.6362 mm2 (locked) | 7.7828 mm2 (2,789.76 um square), listed miss | same | sig30 |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | sig30 |

## Releases

| release | commit | change | rebuild and sign off at that commit |
|---|---|---|---|
| [1.0](runs/release-1.0.rst) | 8bee953 | first release | `make signoff SIGNOFF_BARS=--release` |
| [1.1](runs/release-1.1.rst) | 7474ac3 | statistics clear (`CTRL.CNT_CLR`), as a functional ECO on 1.0's layout | `make signoff-eco SIGNOFF_BARS=--release` |
| [1.2](runs/release-1.2.rst) | 6f159b7 | functional clock gates for power, the 1.1 function, a new layout | `make signoff SIGNOFF_BARS=--release` |
| [1.3](runs/release-1.3.rst) | c5ce393 | spare cells for metal-only fixes, the mended testbench, the gate proof, the 1.2 function and outline, a new layout | `make signoff SIGNOFF_BARS=--release` |
| [1.4](runs/release-1.4.rst) | 1262c39 | data-loss flags in `STATUS` and `ID` 0xDCC00003, as a metal-only change on 1.3's layout through its spare cells | `make signoff-eco SIGNOFF_BARS=--release` |
| [2.0](runs/release-2.0.rst) | e483e2c | the 110.22 MHz speed grade beside 100.2 MHz, both signed off on one new layout with the 1.4 function; views of each grade; the flow timed with sign-off's Liberty files | `make signoff SIGNOFF_BARS=--release`, then `make views` |
| [2.1](runs/release-2.1.rst) | c1f1577 | the packer's CRC update as balanced parities, so that 110.22 MHz also closes by the kit's 0.1.4 cells; a new layout, the 1.4 function; timing by 0.1.4, the packer's proof against 2.0 and the models' check against the flat design | `make signoff SIGNOFF_BARS=--release`, then `make views` |

Each release is rebuilt and signed off at its own commit with the command in its row. Release 2.0,
for one, is rebuilt by `git checkout e483e2c`, then `make signoff SIGNOFF_BARS=--release` and
`make views`. The record of each release in `runs/` gives what it changed, its release run, its
targets and results, and what stayed open. The metal-only rules of 1.1 and 1.4 stay at their
commits, since the main line carries the 1.4 function and testbench as plain RTL. Release 2.1 stays
buildable at c1f1577 while the main line carries release 3.0's work.

The release run rel21 started from a clean clone of c1f1577 with an empty `build/` and HOME and ran
`.ci/run`, `make signoff SIGNOFF_BARS=--release` and `make views`, 73 minutes in all. It gave
**SIGNOFF PASS** for both configurations with the release bars (30 checks passed each), and its
final DEF and GDS equal those of sig27.

## Open items

Release 3.0 closes in a second step. Its targets stand in the table above, and these are the misses and
weak points of the first pass, each with its figures in [runs/mbist-01.rst](runs/mbist-01.rst).

- The die of the 3.0 outline is 1.9% over the locked ceiling (`signoff/pending`), since the test's
  logic took about twice the area planned against the outline (45,655 um2 in its own units).
- The test logic's worst path is +0.053 ns at 110.22 MHz, from the diagnostic's configuration in the
  register file across the core into a bank group's fail flag, against the +0.25 ns set for it, and
  -0.114 ns by the kit's 0.1.4 cells, so `make flow-kit-timing` and with it `make own-checks` fail.
  That configuration is static during a run, but the timer sees a one-cycle path.
- Five classes of `runs/speed-03.rst` lost over 0.05 ns against rel21 (bank reads 0.19, staging
  reads 0.24, output registers 0.09, packer 0.65, coefficient reads 0.20 ns), not yet explained path
  by path.
- The sustained workload's power rose 7.4% and 7.5% with the test idle, against the 2% allowed: the
  test's 342 registers are clocked in every cycle (1.2 mW), each macro's `BIST_CLK` now toggles with
  its clock (0.6 mW) and the clock tree grew (0.7 mW).
- Global routing leaves 165 tracks over capacity in the gap between the two bank pairs (detailed
  routing is clean); the BIST pin edges have none.
- A new mutant survives (`evbuf.sv:235`, every bank read on each framer read), beside release
  2.1's two; the twelve bench runs take 37 to 47 s against sign-off's 40 s, by the machine's load.
- Carried over from release 2.1: the thin output and bank-read classes by the kit's 0.1.4 cells, no
  bench run reaching a kill or clear in an SP1 cycle, no at-speed scan at 110.22 MHz, the timing
  models' output pessimism, the bench's placed link edge at 0.56 ns, and power at the typical corner
  only ([runs/release-2.1.rst](runs/release-2.1.rst)).

## Building

The project needs the installed `signoff` command, which is the project's sign-off, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, KLayout, Verilator and
Python 3 with pytest. The implementation tools, their versions and the step that each one runs are
listed in [tools/README.rst](tools/README.rst). A build is signed off only when `signoff` prints
SIGNOFF PASS for both configurations and the project's own checks pass. `build/` holds every
result and is never committed.

CI calls `.ci/run` on every landing, which installs pytest when it is missing and runs `make ci`.

| command | what it does |
|---|---|
| `make ci` | model tests, the bench with coverage and mutants through sign-off, the bench at the 110.22 MHz period, the 16-descriptor workload, the flow through detailed placement with its checks, equivalence and the early sign-off, the own checks on the placed design and the self-test's fault check |
| `make flow-place` | synthesis through detailed placement, each stage rerun only when its inputs change |
| `make flow-final` | clock trees, repair, routing, repair on the routed wires, the ECO stage, finishing and the GDS with seal ring, fill and bond pads |
| `make signoff` | the layout to GDS, the whole sign-off at 100.2 MHz and at 110.22 MHz, the drop of the shift and self-test workloads and the own checks with the proofs, release 2.1's bench on the current RTL and the self-test's fault check (`SIGNOFF_BARS=--release` applies the release bars) |
| `make views` | the hand-off views in `build/flow/views` (GDS, LEF, Liberty of each grade and corner, SPEF, netlist, SDC, pinout, scan description, spare cells) and their checks |
| `signoff run signoff/espanola_dcc.toml -D decks=extra --only drc --out build/signoff/extra` | the kit's extra DRC rules on the final GDS (about 27 minutes), which the release bars leave out at this size |
| `make model` | the Murphi models of the slot protocol, outside CI (Debian package rumur) |

The analysis scripts in `scripts/` split a power run by kind and unit (`power_table.py`), sort the
worst paths into the closure's classes (`path_classes.py`), tabulate slack by run, mode and corner
(`slack_table.py`) and set the flow's final setup slack beside sign-off's (`timer_compare.py`).

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), unit interfaces, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its reference |
| `model/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC of the modes func, shift and capture |
| `flow/` | layout stages and settings |
| `scripts/`, `tests/` | the project's own checks, their failing cases (`tests/cases/`) and the analysis scripts |
| `signoff/` | sign-off configurations of both speed grades, their shared layout part, locked limits and the open misses (`pending`) |
| `runs/` | table of runs and a record of each run that decided something, each release's included |
| `tools/` | everything that names the implementation tools |
