# Espanola-DCC

Espanola-DCC is the data concentrator of a calorimeter front-end board. It takes one event per
trigger accept from each of eight 4-bit readout links (80.16 MHz), averages the common mode over
groups of links, removes the channels below their thresholds, packs the kept channels of each link
into a sub-packet with its channel map and CRC-32, buffers the events in four 1024x64 SRAM banks and
sends them on a 16-bit output with a forwarded clock of half the core clock. Registers and the
coefficient memory are reached over SPI. The chip is one flat level, `espanola_dcc`, in IHP SG13G2
with nine SRAMs and a 77-pad ring, and a core clock of 100.2 MHz or, in the new speed grade,
110.22 MHz.

![layout](doc/layout.png)

The final GDS of layout crc-a (release 2.1, `runs/speed-03.rst`) with its pad ring, 77 bond
pads and seal ring, drawn with the fill hidden by `scripts/gds_picture.py` from the views of that
layout. The spare cells and the scan-in gates are too small to show at this scale.

## Releases

| release | commit | change | rebuild and sign off at that commit |
|---|---|---|---|
| 1.0 | 8bee953 | first release | `make signoff SIGNOFF_BARS=--release` |
| 1.1 | 7474ac3 | statistics clear (`CTRL.CNT_CLR`), as a functional ECO on 1.0's layout | `make signoff-eco SIGNOFF_BARS=--release` |
| 1.2 | 6f159b7 | functional clock gates for power, the 1.1 function, a new layout | `make signoff SIGNOFF_BARS=--release` |
| 1.3 | c5ce393 | spare cells for metal-only fixes, the mended testbench, the gate proof, the 1.2 function and outline, a new layout | `make signoff SIGNOFF_BARS=--release` |
| 1.4 | 1262c39 | data-loss flags in `STATUS` and `ID` 0xDCC00003, as a metal-only change on 1.3's layout through its spare cells | `make signoff-eco SIGNOFF_BARS=--release` |
| 2.0 | e483e2c | the 110.22 MHz speed grade beside 100.2 MHz, both signed off on one new layout with the 1.4 function; views of each grade; the flow timed with sign-off's Liberty files | `make signoff SIGNOFF_BARS=--release`, then `make views` |
| 2.1 | c1f1577 | the packer's CRC update as balanced parities, so that 110.22 MHz also closes by the kit's 0.1.4 cells; a new layout, the 1.4 function; timing by 0.1.4, the packer's proof against 2.0 and the models' check against the flat design | `make signoff SIGNOFF_BARS=--release`, then `make views` |

Each release's record is in `runs/` (`release-1.0.rst` to `release-2.1.rst`). Each release is
rebuilt and signed off at its own commit with the command in the table: release 2.0, for one, by
`git checkout e483e2c`, then `make signoff SIGNOFF_BARS=--release` and `make views`. The main line
is release 2.1, which carries the 1.4 function and testbench on a new layout for both speed grades;
the metal-only rules of 1.1 and 1.4 stay at their commits.

## Release 2.1

Release 2.1 rebuilds the packer's CRC update so that the 110.22 MHz grade also closes by the kit's
current revision (0.1.4) of the standard cells, which sign-off does not read. By that revision,
release 2.0's CRC loop was 0.232 ns short at 9.072 ns (`runs/speed-03.rst`).

- Each bit of the CRC-32 update is one parity over a fixed mask of the word and the state, which
  the serial form gives at elaboration, so synthesis builds balanced trees: the loop went from 20
  XOR cells in series to 7 on the routed layout. Registers, cycles, bank writes and `out_d` are
  those of 2.0, and the function of 1.4 is unchanged. The change was reviewed
  (`doc/design_review.rst`, Release 2.1).
- `make check-packer` proves the packer equal to 2.0's register by register, and
  `make check-packer-compare` runs 2.0's packer beside the chip's in every bench run at both
  periods, bank write by bank write (501,652 writes, no mismatch). Each fails on its mutant.
- `make flow-kit-timing` times the final layout by revision 0.1.4 at 9.072 ns: setup in every mode
  at slow and hold in every mode at slow, typical and fast. It fails on release 2.0's layout
  (-0.232 ns) and passes on 2.1's (+0.293 ns).
- `make check-models`, run by `make views`, reads the 110.22 MHz slow timing model in a board
  netlist and compares every port with the flat design (`doc/integration.rst`, Timing models).
- The flow, constraints, floorplan and testbench are those of 2.0, and the gate proof keeps its
  reference of release 1.1's RTL with the 1.4 patch.

Release 2.1 is commit c1f1577, and later commits of the main line change only its records and
documents. The release run rel21 (`runs/release-2.1.rst`) started from a clean clone of c1f1577
with an empty `build/` and HOME and ran `.ci/run`, `make signoff SIGNOFF_BARS=--release` and
`make views`, 73 minutes in all. It gave **SIGNOFF PASS** for both configurations with the release
bars (30 checks passed each; frozen, rebuilt, levels and faults not applicable), the record check
agreed with run sig27 on all 21 figures of each, and the shift workload's drop, every own check
with its case and the views' checks passed. Its final DEF and GDS equal those of sig27 (sha256
d7e4e186... and be522521...). The kit's extra DRC rules and two antenna decks ran on the same GDS
with no marker (extra27, antenna27, strict27).

### Release 2.1 targets and results

Every figure comes from the release run rel21, whose figures equal sig27's, unless the run column
names another. Power is computed at the typical corner only and is an estimate. The 2.0 column of
`runs/speed-03.rst` gives the figures that 2.1 is held to.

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

### Release 2.1 status

Both configurations are signed off on the release layout, and `signoff/pending` is empty. Open or
weak, none of them a sign-off miss:

- The thinnest classes at 110.22 MHz are the output registers (+0.410 ns against a 0.527 ns lag
  window) and the bank reads (+0.479 ns). The kit's 0.1.4 cells read them 0.03 to 0.12 ns lower,
  and its hold at the fast corner is +0.088 ns.
- Four classes with over 0.8 ns to spare lost more than 0.05 ns against rel20, because the new
  netlist was placed anew and the flow repairs only to its 0.25 ns margin: the multiply-compare
  (+1.243 to +0.832 ns), the framer (+1.723 to +1.382), the bank mux and bank inputs (+3.710 to
  +1.803), and the event buffer's descriptor path and the crossings' bound (0.07 and 0.06 ns).
- No bench run reaches a kill or a clear in a cycle in which SP1 enters the CRC; the register-by-
  register proof covers that cycle. The comparison compares unknown bits exactly, so a partly
  unknown word would show as a mismatch.
- Sign-off's `rtl` check leaves the 64 bits of `crc_state` (and 21 product bits, 20 in 2.0) to
  random cycles; the flow's equivalence run proves them.
- A timing model shows up to 0.14 ns less slack at the output ports than the chip has, the clock
  reconvergence credit that a model cannot carry. The models were compared at 110.22 MHz and slow
  only.
- Scan capture runs from the 100 MHz test clock at both grades, so the 110.22 MHz grade is not
  screened at speed by scan (`doc/integration.rst`, Speed grade 110.22 MHz).
- The flow's estimates before routing are not scaled by corner. A setup margin of 0.25 ns stands in.
- At 9.072 ns a placed link edge in the bench sits only 0.56 ns from a core edge, and whether
  `LINK_RST` lands inside the dropped event's channels in `full` is set by timing and not seen at
  the ports (`tb/README.rst`). The threshold-write timing is documented from the RTL, and no bench
  run checks its exact cycles.
- Power is computed at the typical corner only.
- The gate proof's reference is release 1.1's RTL with the 1.4 register-map patch
  (`tests/gates/flags_1.4.patch`) applied, and the packer's proof reads release 2.0's packer from
  the history.

## Release 2.0

Release 2.0 is commit e483e2c, and the commits after it up to release 2.1 change only its records
and documents. It carries the 1.4 RTL and
testbench (the data-loss flags and `ID` 0xDCC00003 are plain RTL) and a second speed grade: the
core clock at 110.22 MHz, 11/4 of the 40.08 MHz bunch-crossing clock, with `out_clk` at 55.11 MHz,
beside the 100.2 MHz part. Function, registers, pinout, package, die and pads are unchanged
(`doc/spec.rst`, Speed grades). One layout, built with the 110.22 MHz constraints, is signed off at
both core clocks.

- The functional constraints read the core period from `CORE_PERIOD`, so one SDC per mode serves
  both grades. `signoff/espanola_dcc_110.toml` includes the locked 110.22 MHz limits and reads
  `design_110.json` (`clk_core` 9.072 ns), and shares its layout part with
  `signoff/espanola_dcc.toml`. `make signoff` signs the layout off with both configurations.
- The hand-off views carry a functional SDC and timing models for each grade (table below). The
  functional SDC has the period written in, and the views' check reads each SDC alone, without
  `CORE_PERIOD`, and fails on the plain source.
- The flow reads the Liberty files that sign-off reads (`flow/liberty.tcl`), repairs setup and
  hold in every mode at the slow, typical and fast corners, and times its routed repairs on the
  extraction scaled per corner as sign-off scales it. Its final timer now gives sign-off's setup
  slack at every endpoint; before, it read the packer's CRC loop 0.435 ns slower, from the kit's
  later revision of the cells (`runs/speed-02.rst`).
- The testbench derives every wait from the core period and the link clock, and every run passes at
  9.98 ns and at 9.072 ns. The bench is held as it stands.
- Each scan-in passes an AND with `scan_en` before its chain, so it reaches no register outside
  shift (`runs/speed-01.rst`). The plan needs no RTL change, and its review's seven faults, all in
  documents, are fixed there (`doc/design_review.rst`, Speed grade 110.22 MHz).

| views in `build/flow/views` | grade |
|---|---|
| `espanola_dcc_100_slow.lib`, `_typ.lib`, `_fast.lib`; `espanola_dcc_100_func.sdc` (9.98 ns) | 100.2 MHz |
| `espanola_dcc_110_slow.lib`, `_typ.lib`, `_fast.lib`; `espanola_dcc_110_func.sdc` (9.072 ns) | 110.22 MHz |
| `espanola_dcc_shift.sdc`, `espanola_dcc_capture.sdc`, LEF, netlist, SPEF per corner, GDS, pinout, scan description, spare list | both |

The release run rel20 (`runs/release-2.0.rst`) started from a clean clone of e483e2c with an empty
`build/` and HOME and ran `.ci/run`, `make signoff SIGNOFF_BARS=--release` and `make views`, 65
minutes in all. It gave **SIGNOFF PASS** for both configurations with the release bars (30 checks
passed each; frozen, rebuilt, levels and faults not applicable), the record check agreed with run
sig26 on all 21 figures of each, and the shift workload's drop, every own check and the views'
checks passed. Its final DEF and GDS equal those of sig26 (sha256 d1f2fffa... and 136e2abf...).
The kit's extra DRC rules and two antenna decks ran on the same GDS with no marker (extra26,
antenna26, strict26).

### Release 2.0 targets and results

Every figure comes from the release run rel20, whose figures equal sig26's, unless the run column
names another. Power is computed at the typical corner only and is an estimate.

| target | limit | 100.2 MHz | 110.22 MHz | run |
|---|---|---|---|---|
| SIGNOFF PASS with the release bars | every check | 30 passed | 30 passed | rel20 |
| function: bench, gate-level runs, rtl, equiv | every run | 17 of 17 bench items; gatesim 24 of 24 | 17 of 17; gatesim 24 of 24 | rel20 |
| coverage, lines and branches | at least 90% | 99.8%, 99.8% | 100%, 100% | rel20 |
| mutants, all and control | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | rel20 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | 316 | rel20 |
| setup, func, shift and capture, every corner | no negative slack | +0.303 ns (shift, bank read) | +0.245 ns (func, CRC loop) | rel20 |
| hold, every mode and corner | no negative slack | +0.106 ns | +0.106 ns | rel20 |
| sustained workload's power | at most 46.3 mW at 100.2 MHz (release 1.2 goal) | 37.86 mW | 40.55 mW | rel20 |
| static IR drop, sustained run | at most 1.6% at its power | 0.216% (2.59 mV) | 0.231% (2.77 mV) | rel20 |
| static IR drop, shift workload | at most 1.6% at its power | 0.151% (1.81 mV) at 20.4 mW | same layout and test clock | rel20 |
| core-domain skew, func | at most 0.6 ns | 0.375 ns at slow, 0.161 ns at fast | same layout | rel20 own checks |
| hold buffers | under 8% of cell area | 2.70% | same layout | rel20 own checks |
| utilization, placed cells and macros | 56% placed, at most 60% routed | 57.59% routed | same layout | rel20 |
| scan | 16 chains within 5%, four groups | 363 to 364, shift simulation passes | same layout | rel20 own checks |
| four-state check, RTL and netlists | no unknown after reset | pass | same | rel20 own checks |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | rel20 |
| the kit's extra DRC rules and antenna decks | clean | 863 rules, 0 markers; antenna and stricter antenna deck 0 markers | same GDS | extra26, antenna26, strict26 |
| die area | at most 7.6362 mm2 | 7.5726 mm2 (2,751.84 um square) | same | rel20 |

### Release 2.0 status

Both configurations are signed off on the release layout, and `signoff/pending` is empty. Open or
weak, none of them a sign-off miss:

- The thinnest classes at 110.22 MHz are the packer's CRC loop (+0.245 ns), the bank reads
  (+0.288 ns) and the output registers (+0.335 ns against a 0.527 ns lag window). The CRC loop and
  the bank reads gave up 0.15 and 0.11 ns against sig23, which the flow had bought by repairing
  against the kit's slower revision of the cells.
- By the kit's revision 0.1.4 of the cells, which sign-off does not read, the CRC loop is 0.232 ns
  short of 110.22 MHz at the slow corner, and meets 100.2 MHz with +0.649 ns.
- Scan capture runs from the 100 MHz test clock at both grades, so the 110.22 MHz grade is not
  screened at speed by scan (`doc/integration.rst`, Speed grade 110.22 MHz).
- The flow's estimates before routing are not scaled by corner. A setup margin of 0.25 ns stands in.
- At 9.072 ns a placed link edge in the bench sits only 0.56 ns from a core edge, and whether
  `LINK_RST` lands inside the dropped event's channels in `full` is set by timing and not seen at
  the ports (`tb/README.rst`). The threshold-write timing is documented from the RTL, and no bench
  run checks its exact cycles.
- Power is computed at the typical corner only, and the timing models were checked for their
  ports, not read back into a timer.
- The gate proof's reference is release 1.1's RTL with the 1.4 register-map patch
  (`tests/gates/flags_1.4.patch`) applied.

## Release 1.4

This section describes release 1.4 as it stands at its commit 1262c39. The files that it names in
`eco/`, `signoff/espanola_dcc_eco.toml` and `scripts/mask_list.py`, and the commands
`make signoff-eco`, `make eco-views` and `make eco-mutants`, are there and not on the main line.

Release 1.4 adds two sticky data-loss flags to `STATUS`, `TRUNC_SEEN` (bit 4, set while truncation
is on) and `DROP_SEEN` (bit 5, set with each count of `DROPPED`), both cleared by `rst_n` and
`CTRL.CNT_CLR` and kept through `LINK_RST` and `CORE_RST`, and sets `ID` to 0xDCC00003
(`doc/interface.rst`, Data-loss flags). Nothing else changes at the pins or registers.

It is the first metal-only change on release 1.3. Every cell of 1.3, fill and tie cells included,
keeps its master and place. The flags, their next-state logic and the three new read terms are
built from 14 spare cells of two clusters near the register file (g0202 and g0102), joined by new
wires on `Metal1` to `Metal4` (`doc/integration.rst`, Release 1.4; `runs/eco-1.4.rst`):

- The 1.3 RTL, testbench and scripts stay as they are, so `make signoff` still rebuilds and signs
  off 1.3 with rel13's DEF and GDS. The RTL and bench changes are `eco/rtl.patch` and
  `eco/bench.patch`, which make applies to a copy in `build/eco/project`.
- `eco/spare_plan.py` finds the cells and nets in 1.3's final netlist, recognizing the register
  file's signals by their truth tables and the clusters by distance. `eco/metal_eco.tcl` joins 41
  pins on 1.3's final database, routes only the change's 35 nets, each on its own layer range,
  puts the fill back away from the new wires, and fails if any cell moved. The finishing of 1.3
  writes the GDS with seal ring, bond pads and fill.
- `signoff/espanola_dcc_eco.toml` includes the same locked limits and a `[frozen]` table started
  from 1.3's final DEF, holding base layers, placement, clock tree, ports, pins, pin order, outline
  and every layer from `Via4` up, with goals of no added, removed, moved or resized cell and at
  most 36 rerouted nets (the change's 35 and the fill, which the check counts as one net).
- Mask list: `Metal1`, `Via1`, `Metal2`, `Via2`, `Metal3`, `Via3`, `Metal4`. Every base layer and
  everything from `Via4` up, fill included, is identical to 1.3 (`scripts/mask_list.py`, which
  fails on a moved `Activ` shape).
- The change was reviewed from the requirements, the specification and the plan. Its five faults
  and one found by the bench patch are in `doc/design_review.rst` (Release 1.4), all in documents.

`make signoff-eco` rebuilds 1.3 from a clean checkout, applies the change and runs the ECO
configuration's whole sign-off, the shift workload's drop and the own checks on the 1.4 layout.

Release 1.4 is commit 1262c39. Run rel14 (`runs/release-1.4.rst`) took a clean clone with an empty
`build/` and HOME through `.ci/run` (`make ci`), `make signoff-eco SIGNOFF_BARS=--release` and
`make eco-views` in 58 minutes. It ended **SIGNOFF PASS** with the release bars (31 checks passed;
rebuilt, levels and faults not applicable), and the shift workload's drop, every own check and the
views' checks passed. The rebuilt 1.3 base has rel13's DEF and GDS sha256 (12996cd4... and
91aaceee...), and the 1.4 DEF and GDS (b033e2af... and 62ab66a8...) equal those of run sig14,
`make signoff-eco SIGNOFF_RECORD=--record` on the working build of ce62fc3, which gave the same
sign-off figures. Later commits change only documents and records.

### Release 1.4 targets and results

Every figure was printed by runs rel14 and sig14 alike, unless the run column names another. Power is computed at the
typical corner only and is an estimate.

| target | limit | 1.3 (rel13) | 1.4 | run |
|---|---|---|---|---|
| SIGNOFF PASS of the ECO configuration with the release bars | every check | 30 passed | 31 passed, nothing open | rel14 |
| metal-only: cells added, removed, moved, resized | 0 each | - | 0, 0, 0, 0; base layers, placement, clock tree, pins and `Via4` up unchanged | rel14, sig14 |
| nets rerouted | at most 36 (the change's 35 and the fill) | - | 36 | rel14, sig14 |
| masks to remake | the new wires' layers only, no base layer | - | `Metal1`, `Via1`, `Metal2`, `Via2`, `Metal3`, `Via3`, `Metal4` | rel14, sig14 own checks |
| function | the patched testbench, the model, rtl and equiv | 17 of 17 | 17 of 17 bench items with the flags' checks; gate-level runs, rtl and equiv pass | rel14, sig14 |
| flags' logic against its mutants | each seen to fail a run | - | 9 of 9 hand mutants caught; the draw took none there | sig14, make eco-mutants |
| sustained workload's power | at most 46.3 mW | 37.973 mW | 37.985 mW | rel14, sig14 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | 316 | rel14, sig14 |
| setup and hold, func, shift and capture, slow and fast, clock-gating checks included | no negative slack | +0.036 ns, +0.129 ns | +0.036 ns, +0.129 ns; paths through the spares +5.439 ns and +0.185 ns | rel14, sig14 |
| port budgets | as the limits | met | met | rel14, sig14 |
| core-domain skew, func | at most 0.6 ns | 0.382 ns | 0.382 ns | rel14, sig14 own checks |
| hold buffers | under 8% of cell area | 3.63% | 3.63% | rel14, sig14 own checks |
| scan | 16 chains within 5%, four groups | 363 to 364 | 363 to 364, the flags in chain 4; shift simulation passes | rel14, sig14 own checks |
| four-state check, RTL and netlist, flags watched | no unknown after reset | pass | pass, with its case of a flag without reset | rel14, sig14 own checks |
| static IR drop, sustained run | at most 1.6% at its power | 0.191% | 0.191% (2.29 mV) at 38.0 mW | rel14, sig14 |
| static IR drop, shift workload | at most 1.6% at its power | 0.145% at 20.1 mW | 0.145% (1.74 mV) at 20.1 mW | rel14, sig14 |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | rel14, sig14 |
| the kit's extra DRC rules | clean | 863 rules, 0 markers | 863 rules, 0 markers, 1,196 s | extra14 |
| the kit's antenna deck | clean | 0 markers | 0 markers, 457 s | antenna14 |
| coverage and mutants | 90%; 26 of 30, 14 of 20 | 99.8%, 99.8%; 29 of 30, 19 of 20 | 99.8%, 99.8%; 29 of 30, 19 of 20 | rel14, sig14 |
| delay of a path through spares | plan: 0.8 to 1.2 ns | - | 0.29 to 0.66 ns in one cluster, 1.18 to 1.55 ns through both | rel14, sig14 own checks |

### Release 1.4 status

Release 1.4 is signed off: every target above is met, and `signoff/pending` is empty. Open or weak, none of them a sign-off miss:

- Seven masks are remade, not five: the six tapped nets that already reach `Metal4` take their
  branches there, since the router cannot keep their upper wires while it holds the branch lower.
- Two read paths cross both clusters and take up to 1.55 ns, 0.35 ns over the plan's 1.2 ns, with
  5.5 ns of slack left.
- g0202 has no spare flop left, and its clock gate is always open for the flags.
- `TRUNC_SEEN` follows the truncation state, as the register map asks, so truncations for want of
  room with `DESC_MIN` at 0 and losses ahead of the buffer (`TRIG_REFUSED`, `LINK_ERRORS`) set no
  flag (`doc/interface.rst`).
- The bench cannot see a read in the very cycle in which `TRUNCATING` rises, nor the one-cycle
  outcome when the clear's write cycle is the last of a truncation (`tb/README.rst`).
- The bench patch's failures on 1.3's RTL were seen in a scratch run before its last one-line
  correction and not repeated.
- Every weakness listed for 1.3 below stands.

## Release 1.3

Release 1.3 readies the layout of release 1.2 for a full-mask tapeout. The function, ports,
registers and `ID` (0xDCC00002) are those of 1.2, and so are the die (2,751.84 um square), the pad
order of each side, the pinout and the supply pads: the floorplan now keeps 1.2's 536 rows whatever
the netlist. What changes:

- Spare cells for metal-only fixes. A flow stage after global placement puts 69 clusters on a
  250 um grid over the standard-cell area, with extra clusters among the register file, sequencer,
  packer, framer and link receivers. A cluster holds 13 gates (NAND, NOR, AND-OR, OR-AND,
  inverters, buffers of two strengths, XOR, mux), a scan flop with and one used without reset, a
  clock gate and its tie cells, and four clusters serve a fix of 52 gates and 8 flops. The spare
  flops are in the scan chains, behind their cluster's gate on the root of their square's flops
  (57 core, 12 link), and get no clock edge in func. Their inputs are tied, their outputs open and
  the gates don't-touch (`doc/spec.rst`, Spare cells; `doc/integration.rst`, Metal-only fixes).
  The plan was reviewed before the layout was built (`doc/design_review.rst`, Release 1.3).
- The testbench's `links` run applies the 1.25 ns link-clock phase step between its pairs of short
  events, and `truncation` carries `EVENTS` and `TRUNCATED` past 511 and a `LINK_ERRORS` field to
  its stop at 255. The RTL passed both unchanged. The `events_count[9]` mutant, which survived in
  1.2, is now caught (`tb/README.rst`).
- `make check-gates` proves the functional clock gates of 1.2 against the ungated RTL of 1.1
  (commit a4e03d7) unit by unit, each gate read as its registers' load enable
  (`runs/gates-equiv-01.rst`).
- The kit's extra DRC rules were run on the release GDS by the sign-off command with
  `-D decks=extra`: 863 rules, no marker. The kit has one antenna deck and no stricter one, and
  nothing in the sign-off runs it, since the command's drc check leaves antennas aside and its
  antenna check reads the router's own check of the routed wires. That deck was therefore run
  once by the kit's DRC runner on the release GDS, with no marker (`runs/drc-extra-01.rst`,
  `runs/release-1.3.rst`).
- The four-state check also runs on the placed and final netlists, so the spare cells are in it,
  and the scan shift simulation gains an alternating load that finds any swapped pair of
  neighbours.

Release 1.3 is commit c5ce393. Run rel13 (`runs/release-1.3.rst`) took a clean clone with an empty
`build/` and HOME through `.ci/run` (`make ci`), `make signoff SIGNOFF_BARS=--release` and
`make views` in 33 minutes. It ended **SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels
and faults not applicable), and the shift workload's drop, every own check, the gate proof and the
views' checks passed. Its final DEF and GDS have the sha256 of the working build (12996cd4... and
91aaceee...). Later commits change only documents and records.

### Release 1.3 targets and results

Every figure comes from run rel13 on commit c5ce393 unless the run column names another. Power is
computed at the typical corner only and is an estimate.

| target | limit | 1.2 (rel12) | 1.3 | run |
|---|---|---|---|---|
| SIGNOFF PASS with the release bars | every check | 30 passed | 30 passed, nothing open | rel13 |
| sustained workload's power | at most 46.3 mW | 37.709 mW | 37.973 mW, of which the spare cells' own 0.110 mW (clock gates 0.098, flops 0.012, leakage 0.26 uW) | rel13 |
| function unchanged | the testbench, the model, rtl and equiv | 17 of 17 bench items (12 runs) | 17 of 17 bench items, the runs with the phase steps and the long count; gate-level runs, rtl and equiv pass | rel13 |
| functional gates against 1.1 | every changed unit equal, each gate an enable | not proved | 73 of 84 gates register by register, 32 proofs pass; five banks and `rd_pending` left to the testbench | rel13 own checks, gates-equiv-01 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | 316 | rel13 |
| setup and hold, func, shift and capture, slow and fast, 5% OCV, clock-gating checks included | no negative slack | setup +0.097 ns, hold +0.115 ns | setup +0.036 ns, hold +0.129 ns | rel13 |
| port budgets | as the limits | met | met | rel13 |
| core-domain skew, func | at most 0.6 ns | 0.360 ns | 0.382 ns | rel13 own checks |
| hold buffers | under 8% of cell area | 4.20% | 3.63% | rel13 own checks |
| utilization | 56 +/- 1% placed after scan | 56.19% (57.23% routed) | 56.74% (57.73% routed) | rel13 |
| outline, pads, pinout | 1.2's; at most 7,636,159 um2 | 2,751.84 um, 7,572,624 um2 | the same | rel13 |
| spare cells | a fix of about 50 gates and 8 flops anywhere | none | 69 clusters, 1,449 cells, 22,284 um2 (897 gates, 138 flops, 69 clock gates, 345 ties); four clusters within 350 um of 90% of the area, within 531 um of every point | rel13, spares-04 |
| scan | every flop and gate scanned, 16 chains within 5%, four groups | 5,672 flops, 354 to 355, groups of 1,418 | 5,810 flops (138 spare) in 16 chains of 363 to 364, groups of 1,452 to 1,453 | rel13 own checks |
| scan shift simulation, four-state check (RTL and netlists) | pass | pass (RTL) | pass | rel13 own checks |
| static IR drop, sustained run | at most 1.6% at its power | 0.206% at 37.7 mW | 0.191% (2.29 mV) at 38.0 mW | rel13 |
| static IR drop, shift workload | at most 1.6% at its power | 0.150% at 20.4 mW | 0.145% (1.74 mV) at 20.1 mW | rel13 |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0, LVS clean | DRC 0, LVS clean | rel13 |
| the kit's extra DRC rules | clean | not run | 863 rules, 0 markers, 1,603 s | extra13 |
| the kit's antenna deck | clean | not run | 0 markers, 648 s | antenna13 |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.8%, 99.8%; 28 of 30, 19 of 20 | 99.8%, 99.8%; 29 of 30, 19 of 20 | rel13 |
| standard cells | about 31,000 (estimate) | 21,924 logic cells | 21,924 logic cells, 23,018 with buffers and ties, at `DESC_ENTRIES` = 48; spares counted apart above | rel13 |

Power by kind, in mW (`scripts/power_table.py`):

| kind | 1.2 (rel12) | 1.3 (rel13) |
|---|---|---|
| total | 37.709 | 37.973 |
| clock tree | 4.702 | 5.016 |
| sequential | 10.342 | 10.346 |
| combinational | 2.341 | 2.288 |
| SRAMs | 3.189 | 3.192 |
| pads | 17.134 | 17.131 |

The clock tree rises by 0.31 mW: the 69 spare gates' clock pins (0.098 mW) and the tree that
reaches them. The spare flops draw 0.012 mW, since each gate opens at most once.

The margins of 1.2 and 1.3, with the scan-data paths (ending on SCD, SCE or a lockup latch) apart:

| mode, corner, check | 1.2 functional | 1.2 scan data | 1.3 functional | 1.3 scan data |
|---|---|---|---|---|
| func, slow, setup | +0.987 | +0.097 | +1.045 | +0.036 |
| func, fast, hold | +0.115 | +0.124 | +0.129 | +0.131 |
| shift, slow, setup | +0.479 | not reported | +0.389 | not reported |
| shift, fast, hold | +0.115 | +0.124 | +0.129 | +0.131 |
| capture, slow, setup | +0.670 | not reported | +0.716 | not reported |
| capture, fast, hold | +0.115 | +0.124 | +0.129 | +0.131 |

Two margins fell. The scan-in path from `lnk_d[2]` now ends on the head of chain 1, a spare flop of
the cluster at the core's west edge (`spare_g0001_sdfrbp_1_0`), and func timing bounds it by the
9.98 ns from the link clock to the core clock: +0.036 ns against 1.2's +0.097 ns to a register-file
flop. In shift the bank read from `u_bank1` (group 3) to `u_evbuf.bank_q[94]` (group 0) lost
0.09 ns because the capture clock through group 0's gate now arrives 0.11 ns earlier, as the tree
was rebuilt with the spare sinks.

### Release 1.3 status

Release 1.3 is signed off: every target above is met, and `signoff/pending` is empty. Open or
weak, none of them a sign-off miss:

- The worst setup is the scan-in path to the spare flop at the head of chain 1, +0.036 ns.
- The core-domain skew rose from 0.360 to 0.382 ns, and its latest pin is a spare flop, since
  each spare gate drives its two flops without a buffer.
- A fix through spares pays about 0.8 ns (nearest cluster) to 1.2 ns (farthest) for its wires;
  near the core's edges and the macros fewer than four clusters lie within 350 um.
- The gate proof leaves the five banks gated with the cycles of their use (11 gates) and
  `rd_pending` to the testbench, and holds the resets inactive in its register-by-register part.
- The `links` phase steps fall before each pair's triggers; none is placed on purpose inside a
  synchronizer. `DROPPED` above bit 4, `TRIG_REFUSED` above bit 9 and the upper bits of the 32-bit
  counters are not reached by any run (`tb/README.rst`).
- Two mutants survive, the link 6 idle word and the packer's `take && event_last`, argued not
  distinguishable and equivalent in `tb/README.rst`.
- The bench's runs take 36 to 44 s together, near the 40 s above which the command warns that
  gate-level runs and mutants slow down.
- Power is a typical-corner estimate without glitch power, and the SRAMs at the fast corner use
  the kit's -55 C views.
- The chip has 21,924 logic cells against the 31,000 estimate, at `DESC_ENTRIES` = 48; nothing
  is padded.

## Release 1.2

Release 1.2 keeps the function, ports, registers and `ID` (0xDCC00002, the register map's revision)
of release 1.1 and lowers the power of the sustained 200 kHz workload from 54.5 to 37.7 mW. The
register banks that hold on most cycles (descriptor entries, bank, staging and read output
registers, the sequencer's status and shift registers, the packer's event context, link words and
slot status, trigger slot numbers, and the register file's configuration, counters and error
fields) are clocked through 84 functional clock gates, which leave 3,472 of the 5,672 flops and
the clock tree below them without an edge while they hold (`doc/spec.rst`, Functional clock gates).
Since the clock tree, the scan groups and the chains change, 1.2 is a new layout through the main
flow, on a square outline that the flow derives at 56% utilization and that stays inside the
locked die-area ceiling. The change was reviewed before the RTL changed (`doc/design_review.rst`,
Release 1.2), and `runs/power-01.rst` and `runs/gating-01.rst` record the breakdown, the plan and
the layouts.

Release 1.2 is commit 6f159b7. Run rel12 (`runs/release-1.2.rst`) took a clean clone with an
empty `build/` and HOME through `.ci/run` (`make ci`), `make signoff SIGNOFF_BARS=--release` and
`make views` in 37 minutes. It ended **SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels
and faults not applicable), and the shift workload's drop, every own check and the views' checks
passed. Its final DEF and GDS have the sha256 of the working build (b936a57b... and 0632ad84...).
Later commits change only documents and records.

### Release 1.2 targets and results

Every figure comes from run rel12 on commit 6f159b7 unless the run column names another. Power
is computed at the typical corner only and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| SIGNOFF PASS with the release bars | every check | 30 passed, nothing open | rel12 |
| sustained workload's power | at most 46.3 mW (15% below 1.1's 54.5 mW), a goal of the project's configuration | 37.709 mW | rel12 |
| function unchanged | the locked testbench, the model, rtl and equiv | 17 of 17 runs, rtl and equiv pass | rel12 |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | rel12 |
| setup and hold, func, shift and capture, slow and fast, 5% OCV, clock-gating checks included | no negative slack | setup +0.097 ns, hold +0.115 ns | rel12 |
| port budgets | as the limits | met (output setup +1.010 ns slow, SPI output hold +1.759 ns fast) | rel12 |
| core-domain skew, func | at most 0.6 ns | 0.360 ns | rel12 own checks |
| hold buffers | under 8% of cell area | 4.20% | rel12 own checks |
| utilization | 56% placed after scan | 56.19% (57.23% routed) | rel12 |
| outline | square, at most 7,636,159 um2 | 2,751.84 um, 7,572,624 um2 | rel12 |
| scan | every flop and gate scanned, 16 chains within 5%, four groups 10 ns apart | 5,672 flops in 16 chains of 354 to 355, groups of 1,418; 84 gates each in one group | rel12 own checks |
| scan shift simulation, four-state check | pass | pass | rel12 own checks |
| static IR drop, sustained run | at most 1.6% at its power | 0.206% (2.47 mV) at 37.7 mW | rel12 |
| static IR drop, shift workload | at most 1.6% at its power | 0.150% (1.81 mV) at 20.4 mW | rel12 |
| DRC with seal ring, fill and bond pads, and LVS | clean, no waiver | DRC 0 markers, LVS clean | rel12 |
| coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 | 99.8% and 99.8%; 28 of 30, 19 of 20 | rel12 |
| standard cells | about 31,000 (estimate) | 21,924 logic cells, 23,018 with buffers and ties, at `DESC_ENTRIES` = 48 | rel12 |

Power by kind, in mW, from the sign-off's figures (`runs/gating-01.rst`):

| kind | 1.1 (rel11 layout, run r11-power) | 1.2 baseline (run base) | 1.2 (rel12) |
|---|---|---|---|
| total | 54.504 | 53.758 | 37.709 |
| clock tree | 9.316 | 8.709 | 4.702 |
| sequential | 22.475 | 22.370 | 10.342 |
| combinational | 2.381 | 2.360 | 2.341 |
| SRAMs | 3.192 | 3.190 | 3.189 |
| pads | 17.141 | 17.129 | 17.134 |
| internal, switching, leakage | 33.116, 21.376, 0.012 | 33.286, 20.455, 0.017 | 19.811, 17.880, 0.017 |

The shift workload reads 20.437 mW against 1.1's 20.2 mW (run rel11), with a drop of 0.150%
against 0.158%. In shift every functional gate is open, so the flops see the same edges as in 1.1,
and the 0.2 mW rise is the 84 gates themselves and the deeper tree below them.

The margins of 1.1 and 1.2, with the scan-data paths (ending on SCD, SCE or a lockup latch) apart:

| mode, corner, check | 1.1 functional | 1.1 scan data | 1.2 functional | 1.2 scan data |
|---|---|---|---|---|
| func, slow, setup | +0.181 | +0.139 | +0.987 | +0.097 |
| func, fast, hold | +0.152 | +0.137 | +0.115 | +0.124 |
| shift, slow, setup | +0.187 | not reported | +0.479 | not reported |
| shift, fast, hold | +0.152 | +0.137 | +0.115 | +0.124 |
| capture, slow, setup | +0.200 | not reported | +0.670 | not reported |
| capture, fast, hold | not reported | +0.137 | +0.115 | +0.124 |

### Release 1.2 status

Release 1.2 is signed off: every target above is met, with the power goal of 46.3 mW beaten by
8.6 mW, and `signoff/pending` is empty. Open or weak, none of them a sign-off miss:

- The worst setup is the scan-in path from `lnk_d[4]` to the SCD pin of `u_regs.bad_count[5]`,
  +0.097 ns, which func timing times against the 5.6 ns link budget (1.1: +0.139 ns from
  `lnk_d[2]`); the worst functional setup is +0.987 ns. The worst hold, +0.115 ns at fast, is a
  link word's data input.
- The core-domain skew rose from 0.209 to 0.360 ns and the hold-buffer share from 2.39% to 4.20%,
  since the tree balances 84 gated subtrees against the free ones.
- The shift workload rose by 0.2 mW (20.437 against 20.2 mW), the gates' own power in shift.
- The gates' enables are seen only through the ports, by the same locked runs as 1.1. Of the
  drawn mutants, one in a gate enable (a descriptor entry's, stuck at 0) was caught by
  `test=links` and one (the reset term of a link's slot-status gate, inverted) was replaced by the
  command's proof that it changes no output. Three mutants survived: `events_count[9]` stuck at 0,
  the link 6 idle word and the packer's `take && event_last`. An earlier text called them the
  survivors of 1.0 and 1.1, which they are not (the first replaced 1.0's `u_gate_spi2`); release
  1.3 catches the first (`tb/README.rst`).
- The testbench's `links` run never applied its 1.25 ns link-clock phase step, a weakness found in
  1.1 that stayed while the testbench was locked; release 1.3 mends it (`tb/README.rst`).
- Power is a typical-corner estimate without glitch power, the SRAMs at the fast corner use the
  kit's -55 C views, and the kit's extra DRC rules and the stricter antenna deck were not run.
- The chip has 21,924 logic cells against the 31,000 estimate, at `DESC_ENTRIES` = 48, the end of
  its range; the enable logic that the gates made redundant is gone, and nothing is padded.

## Release 1.1

The files and make targets named in this section are those of commit 7474ac3; the main line no
longer holds them.

Release 1.1 adds `CTRL.CNT_CLR` (bit 18), which zeroes `EVENTS`, `DROPPED`, `TRUNCATED`,
`TRIG_REFUSED`, `CYCLES_MAX` and every `LINK_ERRORS` field so that a run can start without a reset,
and reads `ID` as 0xDCC00002. Nothing else changes at the ports or registers
(`doc/interface.rst`, Statistics clear). The change is a functional ECO on release 1.0's final
database, since 1.0 stays frozen: `eco/rtl.patch` and `eco/bench.patch` are applied to a copy of
the project, the patched RTL is synthesized there, the changed registers' fan-in cones are copied
into 1.0's routed database, the gates left dead are removed, only the new cells are placed and only
the touched nets are routed again (`runs/eco-1.1.rst`). At commit 7474ac3, `make signoff-eco` rebuilds 1.0, applies
the ECO and runs the sign-off of `signoff/espanola_dcc_eco.toml`, whose `[frozen]` table holds 1.0's
ports, pins, pin order, outline, placement and clock tree.

Release 1.1 is commit 7474ac3. Run rel11 (`runs/release-1.1.rst`) took a clean clone with an empty
`build/` through `make ci`, `make signoff-eco SIGNOFF_BARS=--release` and `make eco-views`. It ended
**SIGNOFF PASS** for `espanola_dcc_eco` (30 checks passed; lock, rebuilt, levels and faults
not applicable, the lock because the patched copy has no lock folder beside it), and the
shift workload's drop, every own check and the views' checks passed.

### Release 1.1 targets and results

Every figure comes from run rel11 on commit 7474ac3. Power is computed at the typical corner only
and is an estimate.

| target | limit | measured |
|---|---|---|
| SIGNOFF PASS with the release bars | every check | 30 passed, nothing open |
| no 1.0 cell moved or resized | 0 and 0 | 0 and 0 (frozen check) |
| ports, pins, pin order, outline, placement, clock tree kept | unchanged | unchanged; 937 removed gates listed in `signoff/espanola_dcc_eco.removed.toml` |
| cells added | at most 1,830 (1,664 copied and a tenth) | 1,688 |
| cells removed | at most 937 (the sweep) | 937 |
| nets rerouted | at most 3,971 (3,177 touched and a quarter) | 3,396 |
| equivalence with the patched RTL and the resynthesized netlist | proved | rtl and equiv pass |
| setup, func, slow | no negative slack | +0.181 ns functional, +0.139 ns scan data |
| hold, every mode, fast | no negative slack | +0.137 ns |
| setup, shift and capture, slow | no negative slack | +0.187 ns and +0.200 ns |
| core-domain skew, func | at most 0.6 ns | 0.209 ns |
| hold buffers | under 8% of cell area | 2.39% (1,361 buffers, none added) |
| scan chains | 16 chains within 5% | 5,668 flops in 16 chains of 354 to 355 |
| scan shift simulation, four-state check | pass | pass |
| static IR drop, both workloads | at most 1.6% at their power | 0.29% at 54.5 mW, 0.158% at 20.2 mW (estimates) |
| DRC and LVS, no waiver | clean | DRC 0 markers, LVS clean |
| event, first staging read to last buffer write | at most 330 core cycles | 316 |
| 1.0 rebuilt inside the run | same final DEF and GDS as 1.0 | same DEF and GDS sha256 as the rebuild of the ECO's record run; rc3 of 1.0 recorded none, and the timing figures equal rc3's |

The margins of both releases, with the scan-data paths apart (`runs/release-1.1.rst`):

| mode, corner, check | 1.0 functional | 1.0 scan data | 1.1 functional | 1.1 scan data |
|---|---|---|---|---|
| func, slow, setup | +0.798 | +0.166 | +0.181 | +0.139 |
| func, fast, hold | +0.152 | +0.137 | +0.152 | +0.137 |
| shift, slow, setup | +0.187 | not reported | +0.187 | not reported |
| shift, fast, hold | +0.152 | +0.137 | +0.152 | +0.137 |
| capture, slow, setup | +0.818 | not reported | +0.200 | not reported |
| capture, fast, hold | not reported | +0.137 | not reported | +0.137 |

## Release 1.0

Release 1.0 is commit 8bee953. Run rc3 (`runs/release-1.0.rst`) took a clean clone with an empty
`build/` through `make ci`, `make signoff SIGNOFF_BARS=--release` and `make views`. It ended
**SIGNOFF PASS** (30 checks passed, 4 not applicable, nothing open), and the shift workload's drop,
every own check and the views' checks passed. `signoff/pending` is empty.

### Release 1.0 targets and results

Every figure below comes from run rc3 on commit 8bee953, unless the run column names another.
Power is computed at the typical corner only and is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| standard cells | about 31,000 (estimate) | 24,601 logic cells, 26,237 with buffers and ties, at `DESC_ENTRIES` = 48 | rc3 size |
| event, first staging read to last buffer write | at most 330 core cycles | 316 | rc3 bench, test=workload |
| 200 kHz sustained run, every channel above threshold | no event dropped; events past the occupancy threshold sent as headers and maps | none dropped: 30 of 60 events truncated at 48 descriptors, 29 of 60 at 16 | rc3 bench and check-desc16 |
| header change after the occupancy threshold is passed | within 4 core cycles | held by the assertion `truncation_in_time` in `evbuf` and test=truncation | rc3 bench |
| setup and hold, func, slow and fast, 5% OCV | no negative slack | setup +0.166 ns, hold +0.137 ns | rc3 slack |
| setup and hold, shift and capture | no negative slack | setup +0.187 ns, hold +0.137 ns | rc3 slack |
| link inputs, func | 5.6 ns against the forwarded clock | met; the link receivers' functional inputs from +3.34 ns; the worst func setup path (+0.166 ns) is the scan-in path from `lnk_d[4]` to the SCD pin of `g_stage[0].u_stage_ctl.rd_data[1]`, which func timing also times | rc3 slack, sdc |
| output port against out_clk, func | 8.0 ns setup, 0 ns hold | setup +1.040 ns, out_d hold +8.97 ns (slow) | rc3 slack, flow final timing |
| SPI, func | 50 ns | met (spi_miso output hold +4.10 ns slow, +1.64 ns fast) | rc3 slack, sdc |
| tester budgets at the clk_core pin, shift and capture | 2 ns | met (output setup +0.939 ns) | rc3 slack, sdc |
| static IR drop, sustained 200 kHz run | at most 1.6% at its own power | 0.29% (3.48 mV) at 54.5 mW, both estimates | rc3 ir, power |
| static IR drop, shift workload | at most 1.6% at its own power | 0.157% at 20.0 mW, both estimates | rc3 shift_power |
| DRC and LVS of the GDS with seal ring, fill and bond pads | clean, no waiver | DRC 0 markers on the main and density rules, LVS clean, the kit's cells as black boxes | rc3 drc, lvs |
| memories | nine SRAMs | 4 two-port 512x32, one 512x32, 4 1024x64 | rc3 macros |
| floorplan | pin sides, 5 + 5 core and 3 IO supply pairs, signals on Metal1 to Metal5 | as specified (no signal wire on TopMetal1 or TopMetal2) | rc3 routing, pinout view |
| die area | at most 7,636,159 um2 | 7,636,158 um2 (2,763.36 um square) | rc3 goals |
| core-domain skew, func | at most 0.6 ns | 0.221 ns (slow) | rc3 own checks |
| hold buffers | under 8% of cell area | 2.41% | rc3 own checks |
| utilization, placed after scan | 56% | 56.13% (56.87% routed) | rc3 make ci, own checks |
| scan chains | every flop, 16 chains within 5%, link pins in, output pins out | 5,668 of 5,668 flops in 16 chains of 354 to 355 (0.3%), 4 groups of 1,417 | rc3 check-chains |
| shift stagger and capture | groups a quarter of the 25 MHz period apart, capture at 100 MHz | 0, 10, 20 and 30 ns; capture timed at 10 ns and met | rc3 scan description, slack |
| scan shift simulation | every chain, no reset moving | 16 chains pass from the scan description | rc3 check-scan |
| no control output unknown after reset | none | none | rc3 check-xprop |
| coverage | 90% of lines and branches | 99.8% and 99.8% | rc3 coverage |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 (95.0%) | rc3 mutants |

## Status of releases 1.1 and 1.0

Release 1.1 is signed off on its own configuration: run rel11 gave SIGNOFF PASS with the release
bars for `espanola_dcc_eco`, and every own check passed on the ECO layout. Open or weak in 1.1,
none of them a sign-off miss (`runs/release-1.1.rst` lists each with its figure):

- The worst functional setup path at slow is now the new `CYCLES_MAX` compare, +0.181 ns against
  1.0's +0.798 ns, and the worst scan-in path (from `lnk_d[2]`) is +0.139 ns against 1.0's +0.166 ns, after the
  router rerouted nets beside the patch.
- `CNT_CLR` in test mode cannot be reached from the ports, since only one SPI access follows each
  `rst_n` there, and the 45 hand-made mutants of the clear logic were run outside the project
  (the drawn mutants held none of it).
- At commit 7474ac3, `make signoff` signs off 1.0 alone, and `make signoff-eco` is the run that
  includes the ECO; the lock check is not applicable in the patched copy.
- The 1.0 bench's `links` run never applies its 1.25 ns link-clock phase step, which the bench
  patch leaves as it is.

The 1.0 status follows.

Release 1.0 is signed off: run rc3 gave SIGNOFF PASS with the release bars, and every own check
passed. The RTL is frozen at commit 1b9c550 apart from the output port change of commit 9033aed
and its assertion (58405fb), which the design review (`doc/design_review.rst`) covers. Closed: the
function and its testbench, coverage and mutants, equivalence, crossings, the timing of every mode
and corner, the port budgets, the clock tree, the power grid and static drop of both workloads,
DRC and LVS of the filled GDS with bond pads, and the hand-off views.

Known limits, none of them a sign-off miss:

- The descriptor count is at the end of its range, and the chip stays 21% below the 31,000-cell
  estimate in logic cells and 15% below it with buffers and ties (`runs/synth-02.rst`). Nothing is
  padded or cut.
- Power figures are typical-corner estimates without glitch power, and fast-corner paths at the
  SRAMs use the kit's -55 C views. `runs/release-1.0.rst` lists what sign-off did not run or count,
  such as the kit's extra DRC rules and antennas on the pads' inputs.
- Three mutants survive and are argued equivalent or not distinguishable in `tb/README.rst`.
- The sign-off report prints an unjudged `clock_skew_ns` of 0.646 ns whose span its help does not
  give. The core-domain skew of the specification is the project's measure, 0.221 ns over the
  `clk_core` flops and macros (0.577 ns with the three lockup latches), as `runs/release-1.0.rst`
  records.

## Building

The project needs the installed `signoff` command (the project's sign-off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD-flow-scripts' IHP platform in `$FLOW_HOME`, KLayout, Verilator, Python 3 with
pytest, and the implementation tools that `tools/README.rst` lists with their versions and the steps
they run. `build/` holds every result and is never committed.

| command | what it does |
|---|---|
| `make ci` | the test command of every landing: model tests, the bench, coverage and mutants through sign-off, the bench again at the 110.22 MHz core period, the 16-descriptor workload, the flow through detailed placement with its checks, equivalence and the early sign-off, and the project's own checks on the placed design |
| `make flow-place` | synthesis through detailed placement (stages rerun only when their inputs change) |
| `make flow-final` | clock trees, repair, routing, repair on the routed wires, the ECO stage, finishing and the GDS with seal ring, fill and bond pads |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF, Liberty of each grade and corner, SPEF per corner, netlist, the functional SDC of each grade with its period written in and the shift and capture SDCs, pinout, picture, the scan description (chain order, groups, stagger) and the list of spare cells with their places, then their checks |
| `make flow-eco` | the flow through the ECO stage, which mends on the routed database what the repaired route still misses in any mode |
| `make signoff` | rebuilds to GDS at the 110.22 MHz constraints, runs the whole sign-off at 100.2 MHz (`signoff/espanola_dcc.toml`) and then at 110.22 MHz (`signoff/espanola_dcc_110.toml`) on the same layout, the shift workload's drop at its own power and then the project's own checks with the gate proof; `SIGNOFF_BARS=--release` applies the release bars |
| `make check-gates` | the proof of the functional clock gates against release 1.1, unit by unit (needs the history back to commit a4e03d7, so it runs in `make signoff`, not in CI) |
| `signoff run signoff/espanola_dcc.toml -D decks=extra --only drc --out build/signoff/extra` | the kit's extra DRC rules on the final GDS (about 27 minutes); the release bars leave them out on a design of this size |
| `make model` | the Murphi models of the slot protocol (outside CI; needs the Debian package rumur) |

`scripts/power_table.py` splits a power run of the sign-off by kind, unit, register, SRAM port and
pad. `scripts/path_classes.py` sorts the worst path of every endpoint of a sign-off timing run into
the closure's classes, and `scripts/slack_table.py` tabulates the slack of several runs by check,
mode and corner. `scripts/timer_compare.py` sets the flow's final setup slack of every endpoint
beside sign-off's.

## Repository

| folder | content |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), unit interfaces, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its reference |
| `model/` | Python reference model and its tests, Murphi models |
| `constraints/` | SDC of the modes func, shift and capture; func reads the core period from `CORE_PERIOD` |
| `flow/` | layout stages and settings |
| `scripts/`, `tests/` | the project's own checks and their failing cases (`tests/cases/`), and analysis scripts |
| `signoff/` | sign-off configurations of both speed grades, their shared layout part, locked limits and the list of open items (`pending`) |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the implementation tools |
