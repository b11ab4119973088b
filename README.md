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

The final GDS of layout crc-a (release 2.1, [runs/speed-03.rst](runs/speed-03.rst)) with its pad
ring, 77 bond pads and seal ring, drawn with the fill hidden by `scripts/gds_picture.py` from the
views of that layout. The spare cells and the scan-in gates are too small to show at this scale.

## Targets and results

Both speed grades are signed off on the layout of release 2.1, and `signoff/pending` is empty.
Every figure comes from the release run rel21 ([runs/release-2.1.rst](runs/release-2.1.rst)),
whose figures equal sig27's, unless the run column names another. Power is computed at the typical
corner only and is an estimate. The 2.0 column of `runs/speed-03.rst` gives the figures that 2.1 is
held to.

| target | limit | 100.2 MHz | 110.22 MHz | run |
|---|---|---|---|---|
| SIGNOFF PASS with the release bars | every check | 30 passed | 30 passed | rel21 |
| function: bench, gate-level runs, rtl, equiv | every run | 17 of 17 bench items; gatesim 24 of 24 | 17 of 17; gatesim 24 of 24 | rel21 |
| packer against release 2.0 | proof equal; no output differs | 4 of 4 proofs; 501,652 bank writes in 72 runs, no mismatch | same | rel21 own checks |
| coverage, lines and branches | at least 90% | 99.8%, 99.8% | 100%, 100% | rel21 |
| mutants, all and control | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | rel21 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | 316 | rel21 |
| setup, func, shift and capture, every corner, sign-off's cells | no negative slack; at 110.22 MHz at least 2.0's +0.245 ns | +0.496 ns (shift, bank read) | +0.410 ns (func, `out_d[0]`) | rel21 |
| setup in every mode at slow, hold in every mode and corner, by the kit's 0.1.4 cells at 9.072 ns | no negative slack | - | setup +0.293 ns (func, `out_d[0]`), hold +0.088 ns (fast) | rel21 own checks |
| hold, every mode and corner | no negative slack | +0.115 ns | +0.115 ns | rel21 |
| sustained workload's power | at most 46.3 mW at 100.2 MHz; within 2% of 2.0's 40.55 mW at 110.22 MHz | 37.90 mW | 40.60 mW (+0.1%) | rel21 |
| cell area | within 2% of 2.0's 625,894 um2 | 618,828 um2 (-1.1%) | same layout | rel21 |
| static IR drop, sustained run | at most 1.6% at its power | 0.193% (2.32 mV) | 0.205% (2.46 mV) | rel21 |
| static IR drop, shift workload | at most 1.6% at its power | 0.147% (1.76 mV) at 19.7 mW | same layout and test clock | rel21 |
| core-domain skew, func | at most 0.6 ns | 0.343 ns at slow, 0.137 ns at fast | same layout | rel21 own checks |
| hold buffers | under 8% of cell area | 2.35% | same layout | rel21 own checks |
| utilization, placed cells and macros | 56% placed, at most 60% routed | 57.42% routed | same layout | rel21 own checks |
| scan | 16 chains within 5%, four groups | 363 to 364, shift simulation passes | same layout | rel21 own checks |
| four-state check, RTL and netlists | no unknown after reset | pass | same | rel21 own checks |
| timing models against the flat design | each port's arcs within 50 ps, never optimistic | - | 109 port checks within 10 ps at slow | rel21 views |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | rel21 |
| the kit's extra DRC rules and antenna decks | clean | 863 rules, 0 markers; antenna and stricter antenna deck 0 markers | same GDS | extra27, antenna27, strict27 |
| die area | at most 7.6362 mm2 | 7.5726 mm2 (2,751.84 um square) | same | rel21 |

The main line is now being extended with a memory built-in self-test for the nine SRAMs (release
3.0, in progress), so the figures above are those of release 2.1 (commit c1f1577, run rel21) until
that work lands its own run.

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
commits, since the main line carries the 1.4 function and testbench as plain RTL on the layout of
release 2.1.

The release run rel21 started from a clean clone of c1f1577 with an empty `build/` and HOME and ran
`.ci/run`, `make signoff SIGNOFF_BARS=--release` and `make views`, 73 minutes in all. It gave
**SIGNOFF PASS** for both configurations with the release bars (30 checks passed each), and its
final DEF and GDS equal those of sig27.

## Open items

None of these is a sign-off miss. The record of release 2.1 gives each with its figures.

- The thinnest setup classes at 110.22 MHz are the output registers (+0.410 ns against a 0.527 ns
  lag window) and the bank reads (+0.479 ns). The kit's 0.1.4 cells read them 0.03 to 0.12 ns
  lower, and give a hold of +0.088 ns at the fast corner.
- The flow repairs only to its 0.25 ns setup margin, which also stands in for its estimates before
  routing, as those are not scaled by corner. Four classes with more than 0.8 ns to spare lost over
  0.05 ns against rel20 when the new netlist was placed.
- No bench run reaches a kill or a clear in a cycle in which SP1 enters the CRC, which only the
  packer's proof covers. Sign-off's `rtl` check leaves the 64 bits of `crc_state` and 21 product
  bits to random cycles, and the flow's equivalence run proves them.
- Scan capture runs from the 100 MHz test clock at both grades, so the 110.22 MHz grade is not
  screened at speed by scan (`doc/integration.rst`, Speed grade 110.22 MHz).
- A timing model shows up to 0.14 ns less slack at the output ports than the chip has, and the
  models were compared at 110.22 MHz and the slow corner only.
- In the bench at 9.072 ns, a placed link edge sits 0.56 ns from a core edge, whether `LINK_RST`
  lands inside the dropped event's channels in `full` is not seen at the ports, and no run checks
  the exact cycles of a threshold write ([tb/README.rst](tb/README.rst)).
- Power is computed at the typical corner only.
- The gate proof's reference is release 1.1's RTL with the 1.4 register-map patch, and the packer's
  proof reads release 2.0's packer, both from the history.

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
| `make ci` | model tests, the bench with coverage and mutants through sign-off, the bench at the 110.22 MHz period, the 16-descriptor workload, the flow through detailed placement with its checks, equivalence and the early sign-off, and the own checks on the placed design |
| `make flow-place` | synthesis through detailed placement, each stage rerun only when its inputs change |
| `make flow-final` | clock trees, repair, routing, repair on the routed wires, the ECO stage, finishing and the GDS with seal ring, fill and bond pads |
| `make signoff` | the layout to GDS, the whole sign-off at 100.2 MHz and at 110.22 MHz, the shift workload's drop and the own checks with the proofs (`SIGNOFF_BARS=--release` applies the release bars) |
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
