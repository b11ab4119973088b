release-1.3: the clean run of the release
=========================================

Release 1.3 is commit c5ce393: the release 1.2 function on 1.2's outline and pinout, with spare
cells for metal-only fixes (``runs/spares-01.rst`` to ``spares-04.rst``), the mended testbench,
the gate proof against release 1.1 (``runs/gates-equiv-01.rst``) and the four-state check on the
netlists. Its run, ``rel13``, started from a clean clone of that commit with an empty ``HOME`` and
an empty ``build/``, with the locked folder beside the clone as CI has it, and ran in turn:

1. ``bash .ci/run``, which runs ``make ci``,
2. ``make signoff SIGNOFF_BARS=--release``: the flow to GDS with 8 threads, the whole ``signoff run
   signoff/espanola_dcc.toml --release``, the shift workload's ``--only grid,power,ir`` run at its
   own power, the project's own checks on the routed design and the gate proof with its case,
3. ``make views``, the hand-off views with their checks.

Every step ended with exit status 0 (``.ci/run`` 08:11 to 08:18, ``make signoff`` to 08:44,
``make views`` to 08:44, 33 minutes in all). The whole sign-off printed ``SIGNOFF PASS`` with
``--release``: 30 passed; frozen, rebuilt, levels and faults not applicable. The record check
compared the run with the figures that run sig13 wrote on the same design, and all 21 agree. The
shift workload's grid, power and ir passed, and every own check and the views' checks passed.

The final DEF and GDS have the same sha256 as those of the working build of runs w13, sig13 and
extra13::

    12996cd4e82de5e16c3a324c57a44cefaf113a8e6a6583ac41f556a675cd06fe  build/flow/final/espanola_dcc.def
    91aaceee1250529c759d50e250ca0171c43d106f337959cc45ab85dabe07a099  build/flow/final/espanola_dcc.gds

What the release changes
------------------------

Release 1.3 readies the layout of release 1.2 for a full-mask tapeout. The function, ports,
registers and ``ID`` (0xDCC00002) are those of 1.2, and so are the die (2,751.84 um square), the pad
order of each side, the pinout and the supply pads. The floorplan now keeps 1.2's 536 rows whatever
the netlist.

- Spare cells for metal-only fixes. A flow stage after global placement puts 69 clusters on a
  250 um grid over the standard-cell area, with extra clusters among the register file, sequencer,
  packer, framer and link receivers. A cluster holds 13 gates (NAND, NOR, AND-OR, OR-AND,
  inverters, buffers of two strengths, XOR, mux), a scan flop with and one used without reset, a
  clock gate and its tie cells, and four clusters serve a fix of 52 gates and 8 flops. The spare
  flops are in the scan chains, behind their cluster's gate on the root of their square's flops
  (57 core, 12 link), and get no clock edge in func. Their inputs are tied, their outputs open and
  the gates don't-touch (``doc/spec.rst``, Spare cells; ``doc/integration.rst``, Metal-only fixes).
  The plan was reviewed before the layout was built (``doc/design_review.rst``, Release 1.3).
- The testbench's ``links`` run applies the 1.25 ns link-clock phase step between its pairs of
  short events, and ``truncation`` carries ``EVENTS`` and ``TRUNCATED`` past 511 and a
  ``LINK_ERRORS`` field to its stop at 255. The RTL passed both unchanged. The ``events_count[9]``
  mutant, which survived in 1.2, is now caught (``tb/README.rst``).
- ``make check-gates`` proves the functional clock gates of 1.2 against the ungated RTL of 1.1
  (commit a4e03d7) unit by unit, each gate read as its registers' load enable
  (``runs/gates-equiv-01.rst``).
- The kit's extra DRC rules were run on the release GDS by the sign-off command with
  ``-D decks=extra``, 863 rules and no marker. The kit has one antenna deck and no stricter one,
  and nothing in the sign-off runs it, since the command's drc check leaves antennas aside and its
  antenna check reads the router's own check of the routed wires. That deck was therefore run once
  by the kit's DRC runner on the release GDS, with no marker (``runs/drc-extra-01.rst``).
- The four-state check also runs on the placed and final netlists, so the spare cells are in it,
  and the scan shift simulation gains an alternating load that finds any swapped pair of
  neighbours.

Later commits change only documents and records.

Excerpt of the sign-off report
------------------------------

::

    PASS  bench        17 of 17 items passed, 180 s
    PASS  slack        57 of 57 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 458 s
    PASS  power        5 of 5 items passed, 514 s
    PASS  ir           2 of 2 items passed, 589 s
    PASS  gatesim      24 of 24 items passed, 592 s
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  lvs          27 of 27 items passed, 882 s
    PASS  drc          3 of 3 items passed, 892 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=23018 die_area_um2=7.5726e+06 core_area_um2=4.105e+06
      cell_area_um2=6.3165e+05 power_mw=37.973 setup_slack_ns=0.036432 hold_slack_ns=0.12899 ...
    SIGNOFF PASS espanola_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The shift workload, the own checks and the gate proof::

    figures: power_mw=20.131            (shift, ir 0.145% VDD, 0.132% VSS)
    CHAINS PASS                         5,810 flops (138 spare), 16 chains of 363 to 364
    lengths 363 to 364 (0.3% apart), 2186 shifts a chain, 116752 scan-out samples and 5 loads compared
    SCAN PASS
    XPROP PASS                          RTL
    XPROP PASS                          final netlist, spare cells included
    FIGURE clock_skew_clk_core_ns 0.382
    FIGURE hold_buffer_share_pct 3.63
    FIGURE utilization_pct 57.73
    gate proof PASSED                   32 proofs; the missed-enable case then failed as it must

The views hold ``espanola_dcc_spares.tsv`` with the 1,449 spare cells and their places, and the
scan description lists the 138 spare flops in their chains. The views' check held the spare list
to the final DEF and rejected the list with one cell moved and one left out.

Extra rules and antenna deck
----------------------------

The release bars leave the kit's extra DRC rules out, so they were run on the same GDS (sha256
91aaceee...) before the clean run, by ``signoff run signoff/espanola_dcc.toml -D decks=extra -D
layout=build/r13final --only drc --out build/signoff/extra13``, where ``build/r13final`` held a copy
of the working build's final DEF and GDS. It passed with 863 rules and no marker in 1,603 s. The
kit's antenna deck, which nothing in the sign-off runs, passed on the same GDS by the kit's DRC
runner in 648 s. ``runs/drc-extra-01.rst`` has both, and the first run of each on the 1.2 GDS.

Power by kind
-------------

Sign-off figures in mW at the typical corner, estimates, split by ``scripts/power_table.py``.

==============  ========  ========  ======
kind            1.2       1.3       change
==============  ========  ========  ======
clock tree      4.702     5.016     +0.314
sequential      10.342    10.346    +0.004
combinational   2.341     2.288     -0.053
SRAMs           3.189     3.192     +0.003
pads            17.134    17.131    -0.003
total           37.709    37.973    +0.264
==============  ========  ========  ======

The spare cells themselves draw 0.110 mW: the 69 spare clock gates' clock pins 0.098 mW, the 138
spare flops 0.012 mW, since each spare gate opens at most once, and the leakage of all 1,449 cells
0.26 uW. The rest of the clock tree's rise is the wire and buffers that reach the 69 new sinks. The
goal of 46.3 mW is met by 8.3 mW. The shift workload reads 20.131 mW (1.2: 20.437 mW).

Margins
-------

Worst slack in ns from sign-off's path reports (``scripts/margin_table.py``), the scan-data paths
(ending on SCD, SCE or a lockup latch) apart from the functional ones.

======================  ==============  ==============  ==============  ==============
mode, corner, check     1.2 func        1.2 scan data   1.3 func        1.3 scan data
======================  ==============  ==============  ==============  ==============
func, slow, setup       +0.987          +0.097          +1.045          +0.036
func, fast, hold        +0.115          +0.124          +0.129          +0.131
shift, slow, setup      +0.479          not reported    +0.389          not reported
shift, fast, hold       +0.115          +0.124          +0.129          +0.131
capture, slow, setup    +0.670          not reported    +0.716          not reported
capture, fast, hold     +0.115          +0.124          +0.129          +0.131
======================  ==============  ==============  ==============  ==============

Two margins fell. The worst setup is the scan-in path from ``lnk_d[2]`` to the head of chain 1,
now the spare flop ``spare_g0001_sdfrbp_1_0`` at the core's west edge, which func timing bounds by
the 9.98 ns from the link clock to the core clock: +0.036 ns, against +0.097 ns to a register-file
flop in 1.2. In shift the read from ``u_bank1`` (group 3) into ``u_evbuf.bank_q[94]`` (group 0)
lost 0.09 ns: the launch is unchanged, and the capture clock through group 0's gate arrives
0.11 ns earlier, since the tree below that gate was rebuilt with the spare sinks (17.3 fF on its
output against 25.0 fF). The functional setup in func and capture and the hold in every mode
gained.

Targets and results
-------------------

Every figure comes from run rel13 on commit c5ce393 unless the run column names another. Power is
computed at the typical corner only and is an estimate.

+--------------------+----------------+---------------+-------------------------------+----------------+
| target             | limit          | 1.2 (rel12)   | 1.3                           | run            |
+====================+================+===============+===============================+================+
| SIGNOFF PASS with  | every check    | 30 passed     | 30 passed, nothing open       | rel13          |
| the release bars   |                |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| sustained          | at most        | 37.709 mW     | 37.973 mW, of which the spare | rel13          |
| workload's power   | 46.3 mW        |               | cells' own 0.110 mW (clock    |                |
|                    |                |               | gates 0.098, flops 0.012,     |                |
|                    |                |               | leakage 0.26 uW)              |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| function unchanged | the testbench, | 17 of 17      | 17 of 17 bench items, the     | rel13          |
|                    | the model, rtl | bench items   | runs with the phase steps and |                |
|                    | and equiv      | (12 runs)     | the long count; gate-level    |                |
|                    |                |               | runs, rtl and equiv pass      |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| functional gates   | every changed  | not proved    | 73 of 84 gates register by    | rel13 own      |
| against 1.1        | unit equal,    |               | register, 32 proofs pass;     | checks,        |
|                    | each gate an   |               | five banks and ``rd_pending`` | gates-equiv-01 |
|                    | enable         |               | left to the testbench         |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| event, first       | at most 330    | 316           | 316                           | rel13          |
| staging read to    | core cycles    |               |                               |                |
| last buffer write  |                |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| setup and hold,    | no negative    | setup         | setup +0.036 ns, hold         | rel13          |
| func, shift and    | slack          | +0.097 ns,    | +0.129 ns                     |                |
| capture, slow and  |                | hold          |                               |                |
| fast, 5% OCV,      |                | +0.115 ns     |                               |                |
| clock-gating       |                |               |                               |                |
| checks included    |                |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| port budgets       | as the limits  | met           | met                           | rel13          |
+--------------------+----------------+---------------+-------------------------------+----------------+
| core-domain skew,  | at most 0.6 ns | 0.360 ns      | 0.382 ns                      | rel13 own      |
| func               |                |               |                               | checks         |
+--------------------+----------------+---------------+-------------------------------+----------------+
| hold buffers       | under 8% of    | 4.20%         | 3.63%                         | rel13 own      |
|                    | cell area      |               |                               | checks         |
+--------------------+----------------+---------------+-------------------------------+----------------+
| utilization        | 56 +/- 1%      | 56.19%        | 56.74% (57.73% routed)        | rel13          |
|                    | placed after   | (57.23%       |                               |                |
|                    | scan           | routed)       |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| outline, pads,     | 1.2's; at most | 2,751.84 um,  | the same                      | rel13          |
| pinout             | 7,636,159 um2  | 7,572,624 um2 |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| spare cells        | a fix of about | none          | 69 clusters, 1,449 cells,     | rel13,         |
|                    | 50 gates and 8 |               | 22,284 um2 (897 gates, 138    | spares-04      |
|                    | flops anywhere |               | flops, 69 clock gates, 345    |                |
|                    |                |               | ties); four clusters within   |                |
|                    |                |               | 350 um of 90% of the area,    |                |
|                    |                |               | within 531 um of every point  |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| scan               | every flop and | 5,672 flops,  | 5,810 flops (138 spare) in 16 | rel13 own      |
|                    | gate scanned,  | 354 to 355,   | chains of 363 to 364, groups  | checks         |
|                    | 16 chains      | groups of     | of 1,452 to 1,453             |                |
|                    | within 5%,     | 1,418         |                               |                |
|                    | four groups    |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| scan shift         | pass           | pass (RTL)    | pass                          | rel13 own      |
| simulation,        |                |               |                               | checks         |
| four-state check   |                |               |                               |                |
| (RTL and netlists) |                |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| static IR drop,    | at most 1.6%   | 0.206% at     | 0.191% (2.29 mV) at 38.0 mW   | rel13          |
| sustained run      | at its power   | 37.7 mW       |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| static IR drop,    | at most 1.6%   | 0.150% at     | 0.145% (1.74 mV) at 20.1 mW   | rel13          |
| shift workload     | at its power   | 20.4 mW       |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| DRC with seal      | clean, no      | DRC 0, LVS    | DRC 0, LVS clean              | rel13          |
| ring, fill and     | waiver         | clean         |                               |                |
| bond pads, and LVS |                |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| the kit's extra    | clean          | not run       | 863 rules, 0 markers, 1,603 s | extra13        |
| DRC rules          |                |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| the kit's antenna  | clean          | not run       | 0 markers, 648 s              | antenna13      |
| deck               |                |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| coverage and       | 90% of lines   | 99.8%, 99.8%; | 99.8%, 99.8%; 29 of 30, 19 of | rel13          |
| mutants            | and branches;  | 28 of 30, 19  | 20                            |                |
|                    | 26 of 30, 14   | of 20         |                               |                |
|                    | of 20          |               |                               |                |
+--------------------+----------------+---------------+-------------------------------+----------------+
| standard cells     | about 31,000   | 21,924 logic  | 21,924 logic cells, 23,018    | rel13          |
|                    | (estimate)     | cells         | with buffers and ties, at     |                |
|                    |                |               | ``DESC_ENTRIES`` = 48; spares |                |
|                    |                |               | counted apart above           |                |
+--------------------+----------------+---------------+-------------------------------+----------------+

Status at release
-----------------

Release 1.3 is signed off: every target above is met, and ``signoff/pending`` is empty. Open, weak
or not run, none of them a sign-off miss:

- The worst setup is the scan-in path above, +0.036 ns. The core-domain skew rose from 0.360 to
  0.382 ns, and its latest pin is a spare flop, which its gate drives without a buffer.
- A fix through spares pays about 0.8 ns (nearest cluster) to 1.2 ns (farthest) for its wires.
  Near the core's edges and the macros fewer than four clusters lie within 350 um.
- The gate proof leaves the five banks gated with the cycles of their use (11 gates) and
  ``rd_pending`` to the testbench, and holds the resets inactive in its register-by-register part.
- The ``links`` phase steps fall before each pair's triggers, and none is placed on purpose inside a
  synchronizer.
- Two mutants survive (link 6's idle word, the packer's ``take && event_last``), with their reasons
  in ``tb/README.rst``. ``DROPPED`` above bit 4, ``TRIG_REFUSED`` above bit 9 and the upper bits of
  the 32-bit counters are reached by no run.
- The bench's runs took 36 to 44 s together in the runs of this release, near the 40 s above which
  the command notes that gate-level runs and mutants slow down.
- Power is a typical-corner estimate without glitch power. The fast corner of the SRAMs uses the
  kit's -55 C views.
- The chip has 21,924 logic cells against the 31,000 estimate, at ``DESC_ENTRIES`` = 48, and
  nothing is padded.
- No metal-only fix has been made on this layout: the spare cells' use is planned
  (``doc/integration.rst``, Metal-only fixes), not exercised.
