# Espanola-DCC

Espanola-DCC is the data concentrator of a calorimeter front-end board. It takes one event per
trigger accept from each of eight 4-bit readout links (80.16 MHz), averages the common mode over
groups of links, removes the channels below their thresholds, packs the kept channels of each link
into a sub-packet with its channel map and CRC-32, buffers the events in four 1024x64 SRAM banks and
sends them on a 16-bit output with a forwarded 50.1 MHz clock. Registers and the coefficient memory
are reached over SPI. The chip is one flat level, `espanola_dcc`, in IHP SG13G2 with a 100.2 MHz
core clock, nine SRAMs and a 77-pad ring.

![layout](doc/layout.png)

The final GDS of layout B12, drawn by `scripts/gds_picture.py`.

## Targets and results

Figures come from the runs that `runs/` records: the second whole sign-off run
(`runs/signoff-02.rst`, on the RTL, bench and configuration of commit 1b9c550 and the layout B12 that
the flow built from them), its shift-workload variant, the project's own checks on the same layout,
and the ECO's timing (`runs/eco-01.rst`, commit 6554175).

| target | limit | measured | run |
|---|---|---|---|
| standard cells | about 31,000 (estimate) | 24,491 logic cells, 26,147 with buffers and ties, at `DESC_ENTRIES` = 48 | signoff-02 size |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | bench, test=workload |
| no event dropped at 200 kHz, every channel kept | none dropped | none dropped at 48 and at 16 descriptors | test=workload, check-desc16 |
| setup and hold, func, slow and fast | no negative slack | met | signoff-02 slack |
| setup and hold, shift and capture | no negative slack | missed: out_d output setup -4.19 ns, scan-in hold -1.42 ns (ECO: -0.59 ns setup, -0.048 ns func output hold) | signoff-02, eco-01 |
| port budgets at the pins, shift | sdc check | missed on lnk_d and out_d in shift | signoff-02 sdc |
| static IR drop, sustained 200 kHz run | at most 1.6% at its own power | 0.28% VDD, 0.27% VSS (53.5 mW) | signoff-02 ir |
| static IR drop, shift workload | at most 1.6% at its own power | 0.146% (19.7 mW) | shift-workload variant |
| DRC and LVS of the GDS with seal ring and fill | clean | LVS clean; DRC 12,642 markers of the metal fill and Metal2 density | signoff-02 drc, lvs |
| core-domain skew, func | at most 0.6 ns | 0.205 ns (slow) | flow-final-check |
| hold buffers | under 8% of cell area | 2.26% | flow-final-check |
| utilization, placed after scan | 56% | 56.08% (56.8% routed) | place-04, flow-final-check |
| scan chains | 16, balanced within 5% | 16 chains of 354 to 355 flops (0.3%), 4 groups of 1,416 to 1,417 | check-chains |
| scan shift simulation | every chain, no reset moving | 16 chains pass, no reset pin changes | check-scan |
| no control output unknown after reset | none | none | check-xprop |
| coverage | 90% of lines and branches | 99.8% and 99.8% | signoff-02 coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 90% | signoff-02 mutants |

## Status

The design is **not signed off**: the second whole run ended SIGNOFF FAIL (26 checks passed; drc,
slack and sdc failed), and every miss stands in `signoff/pending` with its figure. The RTL is frozen
at commit 1b9c550, with the outline of
a square 2,763.36 um die and a 2,037.6 um core (`doc/spec.rst`); later RTL changes need a reason
from a report. Closed: the function and its testbench, the model comparison, coverage and mutants,
equivalence and the RTL check, crossings, structure, placement, routing, antennas, the grid and the
static drop of both workloads, the clock tree, skew, hold share, utilization and the scan checks.
Open:

- Shift and capture timing at the ports. The func hold of out_d against the forwarded out_clk and
  the 2 ns tester budget on out_d pull against each other (`runs/eco-01.rst`); the ECO takes the
  misses to -0.59 ns and -0.048 ns but its layout has not been through the decks yet.
- The sdc check's port budgets in shift, taken against the pin edge of the test clock.
- DRC of the metal fill: the tiled fill stands too close to the wires and the pad ring (M2Fil.c to
  TM2Fil.c) and leaves Metal2 under its global density of 35%.
- The descriptor count is at the end of its range and the chip stays about 15% below the 31,000-cell
  estimate (`runs/synth-02.rst`).

## Building

The project needs the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, KLayout, Verilator, Python 3 with
pytest, and the implementation tools that `tools/README.rst` lists with their versions and the steps
they run. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests, the bench, coverage and mutants through sign-off, the 16-descriptor workload, the flow through detailed placement with its checks, equivalence and the early sign-off, and the project's own checks on the placed design |
| `make flow-place` | synthesis through detailed placement (stages rerun only when their inputs change) |
| `make flow-final` | clock trees, repair, routing, finishing and the GDS with seal ring and fill |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC by mode, pinout, picture and the scan description (chain order, groups, stagger) |
| `make flow-eco` | the ECO on the routed database (`runs/eco-01.rst`), written beside the final layout |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and then the project's own checks |
| `make model` | the Murphi models of the slot protocol (outside CI; needs the Debian package rumur) |

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), unit interfaces, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its reference |
| `model/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC of the modes func, shift and capture |
| `flow/` | layout stages and settings |
| `scripts/`, `tests/` | the project's own checks and their failing cases (`tests/cases/`) |
| `signoff/` | sign-off configuration, locked limits and the list of open items (`pending`) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the implementation tools |
