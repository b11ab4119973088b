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

The final GDS of release 3.1 (layout 3.1-d, [runs/release-3.1.rst](runs/release-3.1.rst)) with its
pad ring, 77 bond pads and seal ring, drawn with the fill hidden by `scripts/gds_picture.py`. The
spare cells, the scan-in gates and the self-test's registers are too small to show at this scale.

## Targets and results

The main line is release 3.1: release 3.0 (the memory built-in self-test of the nine SRAMs) with
three repairs, the `LINK_TIMEOUT` crossing into the link domain, the SPI frame reset across the
release of `rst_n` and the end of truncation with `TRUNC_OFF` above `TRUNC_ON`, laid out anew and
signed off at both grades on one layout. Its figures come from the runs in the run column, all on
layout 3.1-d (final DEF 31846ccd..., GDS 33bd70ab...): rec100-31 and rec110-31 are the whole
sign-offs with `--record` on commit 200beda, and the others are named in
[runs/release-3.1.rst](runs/release-3.1.rst). Power is computed at the typical corner only and is an
estimate. No release run with the release bars has been made for 3.1.

| target | limit | 100.2 MHz | 110.22 MHz | run |
|---|---|---|---|---|
| SIGNOFF PASS, both grades on one layout | every check | PASS, 29 passed | PASS, 29 passed | rec100-31, rec110-31 |
| function: bench, gate-level runs, rtl, equiv | every run | 17 of 17 bench items; gatesim 24 of 24 | 17 of 17; gatesim 24 of 24 | rec100-31, rec110-31 |
| the three repairs | each case fails on 3.0 and passes on 3.1 | crossings check without the static entry: FAIL on 3.0, PASS (13 of 13); `links`, `spi`, `truncation` and `mixed` cases fail on the 3.0 RTL | same | cdc_before, rec100-31, rec110-31 |
| memory self-test, full pass | done in exactly 70 N + 9 cycles, no flag | 71,689 cycles, flags 0 (`spi`) | same | rec100-31, rec110-31 |
| self-test fault classes on a faulty memory model | every injected fault found | 488 of 488 on each shape, 40 fault-free pass | - | own checks of 3.1-d |
| release 2.1's bench on the 3.1 RTL | every run passes | 12 of 12 (one step of `truncation` follows the 3.1 end of truncation) | 12 of 12 | own checks of 3.1-c (same RTL) |
| coverage, lines and branches | at least 90% | 99.85%, 99.84% | 99.85%, 99.84% | rec100-31, rec110-31 |
| mutants, all and control | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 (28 of 30 by the design's own bench, which binds at a release) | 29 of 30, 19 of 20 (28 of 30 by the design's own bench) | rec100-31, rec110-31 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | 316 | rec100-31, rec110-31 |
| setup, every mode and corner, sign-off's cells | no negative slack; each class of `runs/speed-03.rst` within 0.05 ns of rel21; the test logic at least +0.25 ns | +0.610 ns (shift) | +0.425 ns (func, `out_frame`); the test logic +1.007 ns; the packer 0.520 ns below rel21, the other classes at or above it | rec100-31, rec110-31 |
| setup and hold by the kit's 0.1.4 cells at 9.072 ns | no negative slack | - | func +0.348 ns, shift +0.496 ns, hold +0.085 ns (fast); the output class above rel21's +0.293 ns | own checks of 3.1-d |
| hold, every mode and corner | no negative slack | +0.128 ns | +0.128 ns | rec100-31, rec110-31 |
| sustained workload's power, the test idle | within 2% of rel21's 37.90 and 40.60 mW | 38.69 mW (+2.1%, over) | 41.42 mW (+2.0%, over) | rec100-31, rec110-31 |
| static IR drop, sustained run | at most 1.6% at its power | 0.195% (2.33 mV) | 0.206% (2.48 mV) | rec100-31, rec110-31 |
| static IR drop, shift workload | at most 1.6% at its power | 0.154% (1.85 mV) at 21.19 mW | same layout and test clock | shift-31 |
| static IR drop, self-test workload (all macros at once) | at most 1.6% at its power | - | 0.501% (6.01 mV) at 80.65 mW (typical corner, an estimate) | mbist-31 |
| core-domain skew, func | at most 0.6 ns | 0.469 ns at slow, 0.216 ns at fast | same layout | own checks of 3.1-d |
| hold buffers | under 8% of cell area | 3.29% | same layout | own checks of 3.1-d |
| scan | 16 chains within 5%, four groups | 390 to 391, shift simulation passes | same layout | own checks of 3.1-d |
| four-state check, RTL and netlists, the BIST enables and the test's gates included | no unknown after reset | pass | same | own checks of 3.1-d |
| global routing | no edge over capacity | 0 tracks | same layout | 3.1-d |
| utilization, placed cells and macros | 56% within one point placed | 56.34% placed, 57.43% routed | same layout | 3.1-d, rec100-31 |
| die area | at most 7.7828 mm2 (locked) | 7.7828 mm2 (2,789.76 um square) | same | rec100-31, rec110-31 |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | rec100-31, rec110-31 |
| the kit's extra DRC rules and antenna decks | clean | extra rules, antenna deck and stricter antenna deck 0 markers each | same GDS | extra-31, antenna-31, strict-31 |
| hand-off views and their checks | every view, both grades, three corners | built, checks pass | built, checks pass | views of 200beda |
| bench time, twelve runs | at most 34 s alone at each period | not timed alone; 61.1 s by sign-off's count under load (3.0: 31.4 s alone) | not timed alone; 60.2 s under load (3.0: 35.6 s alone, over the limit) | rec100-31, rec110-31 |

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

Release 3.1 is the main line: 3.0 with three repairs and a new layout, 3.1-d. rec100-31 and
rec110-31, one whole sign-off of each grade with `--record` on commit 200beda, gave **SIGNOFF PASS**
at both grades (29 checks each), and their figures are in `runs/signoff.csv` (commit 5ab43e8). Every
own check passed, `make views` built and checked the views, and `.ci/run` passed on a clean clone of
4e9d016 in 22.3 minutes. Its release run with the release bars is still to be made, so it has no row above yet.

## Open items

These are weak points of release 3.1, none of them a sign-off miss, each with its figures in
[runs/release-3.1.rst](runs/release-3.1.rst).

- No release run (`make signoff SIGNOFF_BARS=--release` and `make views` on a clean clone) has been
  made for 3.1.
- Sustained power is 2.1% above rel21 at 100.2 MHz (38.69 against 37.90 mW), outside the 2% that
  release 3.0 held, with 3.5% more wire than 3.0's layout. At 110.22 MHz it is 41.42 mW (+2.0% against 40.60 mW, 0.01 mW over the 2%).
- At 110.22 MHz the packer class (+0.970 ns) lies 0.520 ns below rel21's +1.490 ns, outside the 0.05 ns that release 3.0 held. Every slack is positive, and every other class is at or above rel21.
- The bench misses its 34 s at 9.072 ns by sign-off's count (35.6 s alone on 3.0). The cases of 3.1
  add about 1.9 s of processor time at 9.98 ns and 1.5 s at 9.072 ns, and the bench was not timed
  alone on 3.1. Under the load of other runs sign-off read 61 s and more against its 40 s guide.
- The survivor `evbuf.sv:235` (every bank read at each framer read) is caught only by the second
  bench, the bank monitor, which sign-off counts for mutants but not at a release, so the release
  score is 28 of 30 by the design's own bench.
- The interface gives the least spacing between an event's check and the previous event's last
  allocation only through the specification (five cycles), and does not say whether words that the
  framer has read ahead count as sent.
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
