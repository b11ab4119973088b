# Espanola-DCC

Espanola-DCC is the data concentrator of a calorimeter front-end board. It takes one event per
trigger accept from each of eight 4-bit readout links (80.16 MHz), averages the common mode over
groups of links, removes the channels below their thresholds, packs the kept channels of each link
into a sub-packet with its channel map and CRC-32, buffers the events in four 1024x64 SRAM banks and
sends them on a 16-bit output with a forwarded 50.1 MHz clock. Registers and the coefficient memory
are reached over SPI. The chip is one flat level, `espanola_dcc`, in IHP SG13G2 with a 100.2 MHz
core clock, nine SRAMs and a 77-pad ring.

![layout](doc/layout.png)

The final GDS of layout B12, drawn by `scripts/gds_picture.py`; it has no bond pads yet.

## Targets and results

Figures come from the runs that `runs/` records. The last whole sign-off run is signoff-02
(`runs/signoff-02.rst`, commit 1b9c550, layout B12). Since then the output port launches on the
edge at which `out_clk` falls, the layout repairs every mode, the shift constraints state the
tester's budgets at the pin and the ring carries bond pads; layout C1 (flow of commit 5bdbbea,
constraints of cfbaea4) has been through the timing checks of sign-off (run c1-timing2,
`runs/output-01.rst`, `runs/hold-01.rst`, `runs/sdc-01.rst`) but not yet through a whole run.

| target | limit | measured | run |
|---|---|---|---|
| standard cells | about 31,000 (estimate) | 24,491 logic cells, 26,147 with buffers and ties, at `DESC_ENTRIES` = 48 | signoff-02 size |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | bench, test=workload |
| no event dropped at 200 kHz, every channel kept | none dropped | none dropped at 48 and at 16 descriptors | test=workload, check-desc16 |
| setup and hold, func, slow and fast | no negative slack | met: setup +0.166 ns, hold +0.137 ns | c1-timing2 |
| setup and hold, shift and capture | no negative slack | met: setup +0.187 ns, hold +0.137 ns, output setup +0.94 ns | c1-timing2 |
| port budgets at the pins, every mode | sdc check | met | c1-timing2 sdc |
| static IR drop, sustained 200 kHz run | at most 1.6% at its own power | 0.28% VDD, 0.27% VSS (53.5 mW) | signoff-02 ir |
| static IR drop, shift workload | at most 1.6% at its own power | 0.146% (19.7 mW) | signoff-02 shift-workload variant |
| DRC and LVS of the GDS with seal ring, fill and bond pads | clean | LVS clean and DRC 12,642 fill markers on B12, which had no bond pads | signoff-02 drc, lvs |
| core-domain skew, func | at most 0.6 ns | 0.221 ns (slow) | C1 flow-final-check |
| hold buffers | under 8% of cell area | 2.41% | C1 flow-final-check |
| utilization, placed after scan | 56% | 56.08% (56.87% routed on C1) | place-04, C1 flow-final-check |
| scan chains | 16, balanced within 5% | 16 chains of 354 to 355 flops (0.3%), 4 groups of 1,416 to 1,417 | check-chains |
| scan shift simulation | every chain, no reset moving | 16 chains pass from the scan description | check-scan |
| no control output unknown after reset | none | none | check-xprop |
| coverage | 90% of lines and branches | 99.8% and 99.8% | signoff-02 coverage |
| mutants | 85% of 30, 70% of 20 in control | 86.7% and 90% | signoff-02 mutants |

## Status

The design is **not signed off**: the last whole run, signoff-02, ended SIGNOFF FAIL, and layout C1,
which closes its timing and sdc misses, has not yet had a whole run. The RTL is frozen at commit
1b9c550 with the outline of a square 2,763.36 um die and a 2,037.6 um core (a locked goal); the
output port change of commit 9033aed and its assertion (58405fb) follow `runs/eco-01.rst` and the
design review (`doc/design_review.rst`). Closed: the function and its testbench, the model
comparison, coverage and mutants, equivalence and the RTL check, crossings, structure, placement,
routing, antennas, the grid and the static drop of both workloads on B12, the timing of every mode
and corner and the sdc check on C1, the clock tree, skew, hold share, utilization and the scan
checks. Open:

- DRC of the fill (`signoff/pending`): the tiled fill of B12 stood too close to wires and the pad
  ring and left Metal2 under its global density; it is being replaced by the kit's fill generator.
- The ECO stage is part of the flow and found nothing to mend on C1.
- The descriptor count is at the end of its range and the chip stays about 15% below the 31,000-cell
  estimate (`runs/synth-02.rst`).
- `make signoff` has not yet run from a clean checkout.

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
| `make flow-eco` | the flow through the ECO stage, which mends on the routed database what the repaired route still misses in any mode |
| `make signoff` | rebuilds to GDS, runs the whole sign-off, the shift workload's drop at its own power and then the project's own checks |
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
