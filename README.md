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

The final GDS of release 3.0 (layout c4, [runs/release-3.0.rst](runs/release-3.0.rst)) with its pad
ring, 77 bond pads and seal ring, drawn with the fill hidden by `scripts/gds_picture.py`. The spare
cells, the scan-in gates and the self-test's registers are too small to show at this scale.

## Targets and results

The main line is release 3.0: release 2.1 with a memory built-in self-test of the nine SRAMs (a
March test through their BIST ports, started and read over SPI), signed off at both grades on one
layout. Its figures come from the runs in the run column, all on the release layout c4: rec100 and
rec110 are the whole sign-offs with `--record` on a clean clone of c568f5f, and the others are named
in [runs/release-3.0.rst](runs/release-3.0.rst). Power is computed at the typical corner only and
is an estimate.

| target | limit | 100.2 MHz | 110.22 MHz | run |
|---|---|---|---|---|
| SIGNOFF PASS, both grades on one layout, release bars | every check | PASS, 30 passed | PASS, 30 passed | rel30 (rec100, rec110: 29 passed with `--record`) |
| function: bench, gate-level runs, rtl, equiv | every run | 17 of 17 bench items; gatesim 24 of 24 | 17 of 17; gatesim 24 of 24 | rec100, rec110 |
| memory self-test, full pass | done in exactly 70 N + 9 cycles, no flag | 71,689 cycles, flags 0 (`spi`) | same | rec100, rec110 |
| memory self-test, diagnostics | each raises its own macro's flag alone | all 9 macros, and 8 cases that must change nothing | same | rec100, rec110 |
| self-test fault classes on a faulty memory model | every injected fault found | 488 of 488 on each shape, 40 fault-free pass | - | own checks of c4 |
| release 2.1's bench on the 3.0 RTL | every run passes | 12 of 12 | 12 of 12 | own checks of c4 |
| coverage, lines and branches | at least 90% | 99.85%, 99.84% | 99.85%, 99.84% | rec100, rec110 |
| mutants, all and control | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (28 of 30 by the design's own bench, which binds at a release) | 29 of 30, 19 of 20 (28 of 30 by the design's own bench) | rec100, rec110 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | 316 | rec100, rec110 |
| setup, every mode and corner, sign-off's cells | no negative slack; each class of `runs/speed-03.rst` within 0.05 ns of rel21; the test logic at least +0.25 ns | +0.140 ns (shift, `out_clk`) | +0.140 ns (shift, `out_clk`); func +0.479 ns; every class at or above rel21; the test logic +0.963 ns | rec100, rec110, mbist-02 |
| setup and hold by the kit's 0.1.4 cells at 9.072 ns | no negative slack | - | func +0.427 ns, shift +0.112 ns, hold +0.110 ns (fast); output and bank reads above rel21's +0.293 and +0.373 ns | own checks of c4 |
| hold, every mode and corner | no negative slack | +0.114 ns | +0.114 ns | rec100, rec110 |
| sustained workload's power, the test idle | within 2% of rel21's 37.90 and 40.60 mW | 38.37 mW (+1.2%) | 41.08 mW (+1.2%) | rec100, rec110 |
| static IR drop, sustained run | at most 1.6% at its power | 0.195% (2.33 mV) | 0.207% (2.48 mV) | rec100, rec110 |
| static IR drop, shift workload | at most 1.6% at its power | 0.144% (1.72 mV) at 21.47 mW | same layout and test clock | shift31 |
| static IR drop, self-test workload (all macros at once) | at most 1.6% at its power | - | 0.508% (6.09 mV) at 80.76 mW (typical corner, an estimate) | mbist31 |
| core-domain skew, func | at most 0.6 ns | 0.453 ns at slow, 0.198 ns at fast | same layout | own checks of c4 |
| hold buffers | under 8% of cell area | 3.69% | same layout | own checks of c4 |
| scan | 16 chains within 5%, four groups | 389 to 390, shift simulation passes | same layout | own checks of c4 |
| four-state check, RTL and netlists, the BIST enables and the test's gates included | no unknown after reset | pass | same | own checks of c4 |
| global routing | no edge over capacity | 0 tracks | same layout | c4, rel30 |
| utilization, placed cells and macros | 56% within one point placed | 56.33% placed, 57.32% routed | same layout | c4 |
| die area | at most 7.7828 mm2 (locked) | 7.7828 mm2 (2,789.76 um square) | same | rec100, rec110 |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | rec100, rec110 |
| the kit's extra DRC rules and antenna decks | clean | 863 rules 0 markers; antenna and stricter antenna deck 0 markers | same GDS | extra30, antenna30, strict30 |
| bench time, twelve runs | at most 34 s alone at each period | 31.4 s by sign-off's count | 35.6 s and 48.7 s by sign-off's count, over the limit; 31.5 s of processor time one run at a time | alone100, alone110, alone110b |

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
| [3.0](runs/release-3.0.rst) | c4663a8 | a memory built-in self-test of the nine SRAMs through their BIST ports, started and read over SPI, on a new outline of 546 rows; the 2.1 function; a new layout | `make signoff SIGNOFF_BARS=--release`, then `make views` |

Each release is rebuilt and signed off at its own commit with the command in its row. Release 2.0,
for one, is rebuilt by `git checkout e483e2c`, then `make signoff SIGNOFF_BARS=--release` and
`make views`. The record of each release in `runs/` gives what it changed, its release run, its
targets and results, and what stayed open. The metal-only rules of 1.1 and 1.4 stay at their
commits, since the main line carries the 1.4 function and testbench as plain RTL. Release 2.1 stays
buildable at c1f1577.

Release 3.0's layout (c4, final DEF dd4a8db4..., GDS e475ec92...) was read by rec100 and rec110,
one whole sign-off of each grade with `--record`. The release run rel30 then started from a clean
clone of c4663a8 with an empty `build/` and HOME and ran `.ci/run` (11.5 minutes),
`make signoff SIGNOFF_BARS=--release` and `make views`, 119 minutes in all. It gave **SIGNOFF PASS** for
both configurations with the release bars (30 checks passed each), and its final DEF and GDS equal
c4's.

## Open items

These are weak points of release 3.0, none of them a sign-off miss, each with its figures in
[runs/mbist-02.rst](runs/mbist-02.rst) and [runs/release-3.0.rst](runs/release-3.0.rst).

- The survivor `evbuf.sv:235` (every bank read at each framer read) is caught only by the second
  bench, the bank monitor, which sign-off counts for mutants but not at a release, so the release
  score is 28 of 30 by the design's own bench. The monitor reaches inside the design, which the
  design's own bench may not.
- The bench misses its 34 s at 9.072 ns by sign-off's count when it runs alone (35.6 s and 48.7 s in
  two runs of the twelve side by side), though one run at a time takes 31.5 s of processor time;
  at 9.98 ns it reads 31.4 s. Under the load of other runs sign-off notes 44 to 45 s against its
  40 s guide.
- The worst setup of all modes is now the `out_clk` port in shift and capture (+0.140 ns, +0.112 ns
  by the kit's 0.1.4 cells), since the useful skew clocks the `out_clk` divider later.
- The self-test's power and drop rest on the macros' typical Liberty views, and the test's area is
  about twice the plan's. The test logic's compare of a bank takes two cycles.
- Carried over from release 2.1: no bench run reaching a kill or clear in an SP1 cycle, no at-speed
  scan at 110.22 MHz, the timing models' output pessimism, the bench's placed link edge at 0.56 ns,
  and power at the typical corner only ([runs/release-2.1.rst](runs/release-2.1.rst)).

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
