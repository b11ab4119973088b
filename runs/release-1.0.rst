release-1.0: the clean runs of the release
==========================================

Release 1.0 is commit 8bee953. Its run, ``rc3``, started from a clean clone with an empty
``HOME`` and an empty ``build/``, and ran in turn:

1. ``.ci/run``, which is ``make ci``,
2. ``make signoff SIGNOFF_BARS=--release``: the flow from the clock tree through the ECO stage, fill
   and GDS, on the placement that ``make ci`` had built, the whole ``signoff run signoff/espanola_dcc.toml --release``, the shift workload's
   ``--only grid,power,ir`` run at its own power, and the project's own checks,
3. ``make views``, the hand-off views with their checks.

Every step ended with exit status 0. The whole sign-off printed
``SIGNOFF PASS espanola_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
``--release``, so nothing was open, and ``signoff/pending`` is empty. The steps took 38 minutes
(16:00 to 16:39) on 15 cores with the flow pinned at 8 threads. Two earlier candidates ran the same steps, rc1 with
``SIGNOFF_RECORD=--record`` in place of the release bars, which wrote ``runs/signoff.csv``.

====  =======  ========================================  ======================================
run   commit   result                                    cause and fix
====  =======  ========================================  ======================================
rc1   bb06248  ci passed, SIGNOFF FAIL on gatesim only,  the bench judged outputs before the
               every other check passed                  first ``rst_n``, which a netlist
                                                         started from random or all-ones state
                                                         fails; fixed in cb9e937. The views
                                                         case stopped on the bond pads that the
                                                         final DEF now holds; fixed in b8f36c4
rc2   6f27a96  ci passed, SIGNOFF PASS with              the ``reset_seq`` drain mutant survived
               ``--release``, own checks and views       (mutants 90.0%, still above the bar);
               passed                                    the bench's disarm bound was raised
                                                         from 16 to 19 link cycles in 4fb4e08
rc3   8bee953  ci passed, SIGNOFF PASS with              release 1.0
               ``--release``, shift drop, own checks
               and views passed, mutants 93.3% and
               95.0%
====  =======  ========================================  ======================================

rc1's gatesim lines were::

    output event cut by rst_n without a reset expected   (0.012 us, synthesized netlist)
    output changed at a rising edge of out_clk            (0 us, final netlist)

Both come from the start state before the bench's first reset. The receiver and the output timing
checks now start once ``rst_n`` has been low and has risen, and rc2 and rc3 pass every gatesim run
on both netlists. rc2 and rc3 built the same final DEF and GDS (equal sha256), and the
figures that rc1 wrote to ``runs/signoff.csv`` are those of rc3, which the record check compared.

rc2's mutant line was::

    survivor 10 (all): rtl/reset_seq.sv:87: 'link_hold && read_clear && hold_done' stuck at 1 in
    'link_hold && read_clear && hold_done && (&fill_zero)', in the logic of u_core.u_rstseq.drained

The bench measured 16 and 17 disarmed link cycles with this mutant, against a bound of 16, and 37
and 38 on the design. The bound now counts the four synchronized steps around the interface's
16-cycle link hold (``tb/README.rst``). Run ``bench-m10``, ``signoff run --only
bench,coverage,mutants`` on the bench of 4fb4e08, caught the mutant in ``test=resets`` and gave 28
of 30 and 19 of 20.

Excerpt of the sign-off report
------------------------------

From ``build/signoff/espanola_dcc`` of rc3::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 16 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  crossings    11 of 11 items passed, 76 s
    PASS  grid         11 of 11 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 82 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  electrical   28 of 28 items passed, 91 s
    PASS  corners      15 of 15 items passed, 95 s
    PASS  slack        57 of 57 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  clocks       30 of 30 items passed, 143 s
    PASS  constrained  26 of 26 items passed, 143 s
    PASS  exceptions   3 of 3 items passed, 143 s
    PASS  sdc          31 of 31 items passed, 143 s
    PASS  macros       15 of 15 items passed, 232 s
    PASS  gatesim      20 of 20 items passed, 372 s
    PASS  power        5 of 5 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 657 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  routing      6 of 6 items passed, 707 s
    PASS  rtl          7 of 7 items passed, 713 s
    PASS  lvs          27 of 27 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 1217 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_traffic_start_ns=1.2756e+06 bench_traffic_end_ns=1.5758e+06
       bench_event_cycles=316 bench_shift_start_ns=17268 bench_shift_end_ns=35352 synth_cells=26237
       die_area_um2=7.6362e+06 core_area_um2=4.1514e+06 cell_area_um2=6.2278e+05
       wire_length_um=2.4859e+06 power_mw=54.457 period_ns=9.98 setup_slack_ns=0.16614
       hold_slack_ns=0.13701 timed_endpoints=43184 exceptions=28 excepted_endpoints=10690
       max_delays_ns=39.94 multicycles=1
    SIGNOFF PASS espanola_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

From the items and notes of the same report::

    drc:   drc_violations 0; not counted: 876 markers inside black boxes, where a bond pad meets
           its I/O cell (Pad.fR_M2 to Pad.fR_TM2); the kit's extra rules were not run
    ir:    VDD worst 3.48 mV (0.29 %), VSS worst 3.17 mV (0.26 %)
    mutants_percent 93.3, control_mutants_percent 95.0; survivors 16, 26 (all), 99 (control)

The shift workload (``build/signoff/shift_power``)::

    PASS  grid         11 of 11 items passed, 39 s
    PASS  power        5 of 5 items passed, 141 s
    PASS  ir           2 of 2 items passed, 194 s
    figures: power_mw=20.001
    ir:    worst rail 1.89 mV (0.157 %)

Margins
-------

Worst slack in ns over every endpoint of each mode, from the slack check. The out_d output hold is
the flow's own final timing of the clk_out group (``logs/final_timing_*.log``), since the check
reports the worst output hold of the mode, which is ``spi_miso``.

=======  =======  ======  ======  ============  ===========  ==================
mode     corner   setup   hold    output setup  output hold  out_d output hold
=======  =======  ======  ======  ============  ===========  ==================
func     slow     0.166   0.404   1.040         4.100        8.97
func     fast     2.666   0.137   1.182         1.644        9.33
shift    slow     0.187   0.404   0.939         4.264        not timed
shift    fast     3.751   0.137   4.881         1.716        not timed
capture  slow     0.818   0.404   0.939         4.264        not timed
capture  fast     3.961   0.137   4.881         1.716        not timed
=======  =======  ======  ======  ============  ===========  ==================

In shift and capture the out_d pins are timed against the tester's 2 ns budget at the clk_core
pin, and ``spi_miso`` is the worst output there too.

The flow repaired setup and hold in func, shift and capture at slow and fast before routing and
again on the routed wires, where it added 530 hold buffers (``logs/route_repair.log``). The ECO
stage then read worst setup +0.190 ns and worst hold +0.132 ns over every mode and corner and added
no cell (``logs/eco.log``).

Project checks
--------------

==========================================  ==========================  ==============================
check                                       limit                       rc3
==========================================  ==========================  ==============================
core-domain skew, func, slow                at most 0.6 ns              0.221 ns (0.149 ns fast)
hold buffers                                under 8% of cell area       1,361 cells, 2.41%
utilization, placed after scan (make ci)    56%, within 1 point         56.13%
utilization, routed                         at most 60%                 56.87%
scan chains                                 16, within 5%               354 to 355 flops (0.3%)
scan shift simulation                       every chain                 16 chains, 91,144 samples
no control output unknown after reset       none                        none
views: ports, scan description, pinout      agree with the netlist      pass
==========================================  ==========================  ==============================

Each own check's failing case failed as designed in the same run.

What was not run or not counted
-------------------------------

The report's notes, all of which rc3 passed with:

- drc: the kit's extra rules are left out of a release of over 10,000 cells. 876 ``Pad.fR``
  markers inside the kit's cells, where a bond pad meets its I/O cell, are not counted. DRC and LVS
  take the kit's pads, corners, pad fillers, bond pads and SRAMs as black boxes.
- antenna: the inputs of the output pads and the bond pads are not checked, since their LEF has no
  gate area.
- routing: the router's checker skips some ``LEF58_ENCLOSURE`` rules, and nets with a non-default
  rule are held to the LEF's spacing.
- corners: the extraction rules are nominal only, so the slow and fast wires are the nominal
  capacitance times 1.12 and 0.88. The fast corner uses the kit's SRAM views characterized at
  -55 C, so fast figures of paths at the macros are estimates.
- electrical: the 20 output pad pins that face the board are held to their tables' load range,
  and their slew is not judged.
- power: typical corner, activity from a simulation without cell delays, so glitch power is left
  out. The power and the drops that follow from it are estimates.
- ir: static, with ideal supplies at the five pads of each rail. The pads' own current is left
  out, and IOVDD and IOVSS, which feed no logic cell, are not analysed.
- equiv and rtl: compared with ``scan_en`` at 0; the scan paths are checked by the scan shift
  simulation. In the rtl check 21 of 19,580 compare points (bits of ``u_zs.frac_product``) rest on
  20,000 random cycles and not on a proof.
- crossings: structure only. Gray coding, pulse widths and data stability are left to the bench,
  crossings inside the two-port SRAM are not seen, shift mode is not searched, and the three
  listed crossings (``cfg_link_timeout`` and ``rst_n``) stand on their written reasons.
- exceptions: the hold multicycle at ``constraints/func.sdc`` line 52 is not proved by the command;
  the assertion ``phase_follows_divider`` in ``clk_rst`` and the bench's output timing checks
  stand for it.
- constrained: ``rst_n`` is timed by ``set_max_delay`` alone.
- coverage: 10 points in constant functions are not counted. mutants: three drawn mutants were set
  aside by rule, without proof, and redrawn, and the three survivors are listed in
  ``tb/README.rst`` as equivalent or not distinguishable.

Besides the report:

- The kit's antenna deck, in a stricter copy that gives a diode no credit where only a higher metal
  joins it to the gate, was run once on rc3's GDS outside the flow, with KLayout (11 minutes).
  None of its 31 rules reported a marker. It is not part of ``make signoff``.
- Overflow: the first global route of R1 ended with no overflow in its final congestion report.
  The incremental route after the antenna repair reported 96 overflowing tracks that it rerouted
  without printing a final count, and detailed routing then ended with no marker.
- The sign-off report carries a figure ``clock_skew_ns`` of 0.646 ns, which no check judges and
  whose span its help does not give. The specification's core-domain skew is measured by
  ``scripts/clock_skew.py`` over the 4,281 ``clk_core`` sinks at 0.221 ns at slow, with the three
  lockup latches on ``clk_core`` left out, and at 0.577 ns with them (read on rc3's
  ``final_arrivals.tsv``). Over every clock of the func mode the spread is 0.926 ns at slow.
- rc1's build and log were lost with the machine that ran it, and its lines above were copied
  from that log before. rc2's disarm counts come from reruns of its mutant bench.

Targets and results
-------------------

Every figure below comes from run rc3 on commit 8bee953, unless the run column names another.
Power is computed at the typical corner only and is an estimate.

+-----------------+--------------------+-----------------------------------------------+---------------+
| target          | limit              | measured                                      | run           |
+=================+====================+===============================================+===============+
| standard cells  | about 31,000       | 24,601 logic cells, 26,237 with buffers and   | rc3 size      |
|                 | (estimate)         | ties, at ``DESC_ENTRIES`` = 48                |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| event, first    | at most 330 core   | 316                                           | rc3 bench,    |
| staging read to | cycles             |                                               | test=workload |
| last buffer     |                    |                                               |               |
| write           |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| 200 kHz         | no event dropped;  | none dropped: 30 of 60 events truncated at 48 | rc3 bench and |
| sustained run,  | events past the    | descriptors, 29 of 60 at 16                   | check-desc16  |
| every channel   | occupancy          |                                               |               |
| above threshold | threshold sent as  |                                               |               |
|                 | headers and maps   |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| header change   | within 4 core      | held by the assertion ``truncation_in_time``  | rc3 bench     |
| after the       | cycles             | in ``evbuf`` and test=truncation              |               |
| occupancy       |                    |                                               |               |
| threshold is    |                    |                                               |               |
| passed          |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| setup and hold, | no negative slack  | setup +0.166 ns, hold +0.137 ns               | rc3 slack     |
| func, slow and  |                    |                                               |               |
| fast, 5% OCV    |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| setup and hold, | no negative slack  | setup +0.187 ns, hold +0.137 ns               | rc3 slack     |
| shift and       |                    |                                               |               |
| capture         |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| link inputs,    | 5.6 ns against the | met; the link receivers' functional inputs    | rc3 slack,    |
| func            | forwarded clock    | from +3.34 ns; the worst func setup path      | sdc           |
|                 |                    | (+0.166 ns) is the scan-in path from          |               |
|                 |                    | ``lnk_d[4]`` to the SCD pin of                |               |
|                 |                    | ``g_stage[0].u_stage_ctl.rd_data[1]``, which  |               |
|                 |                    | func timing also times                        |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| output port     | 8.0 ns setup, 0 ns | setup +1.040 ns, out_d hold +8.97 ns (slow)   | rc3 slack,    |
| against         | hold               |                                               | flow final    |
| out_clk, func   |                    |                                               | timing        |
+-----------------+--------------------+-----------------------------------------------+---------------+
| SPI, func       | 50 ns              | met (spi_miso output hold +4.10 ns slow,      | rc3 slack,    |
|                 |                    | +1.64 ns fast)                                | sdc           |
+-----------------+--------------------+-----------------------------------------------+---------------+
| tester budgets  | 2 ns               | met (output setup +0.939 ns)                  | rc3 slack,    |
| at the clk_core |                    |                                               | sdc           |
| pin, shift and  |                    |                                               |               |
| capture         |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| static IR drop, | at most 1.6% at    | 0.29% (3.48 mV) at 54.5 mW, both estimates    | rc3 ir, power |
| sustained 200   | its own power      |                                               |               |
| kHz run         |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| static IR drop, | at most 1.6% at    | 0.157% at 20.0 mW, both estimates             | rc3           |
| shift workload  | its own power      |                                               | shift_power   |
+-----------------+--------------------+-----------------------------------------------+---------------+
| DRC and LVS of  | clean, no waiver   | DRC 0 markers on the main and density rules,  | rc3 drc, lvs  |
| the GDS with    |                    | LVS clean, the kit's cells as black boxes     |               |
| seal ring, fill |                    |                                               |               |
| and bond pads   |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| memories        | nine SRAMs         | 4 two-port 512x32, one 512x32, 4 1024x64      | rc3 macros    |
+-----------------+--------------------+-----------------------------------------------+---------------+
| floorplan       | pin sides, 5 + 5   | as specified (no signal wire on TopMetal1 or  | rc3 routing,  |
|                 | core and 3 IO      | TopMetal2)                                    | pinout view   |
|                 | supply pairs,      |                                               |               |
|                 | signals on Metal1  |                                               |               |
|                 | to Metal5          |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| die area        | at most            | 7,636,158 um2 (2,763.36 um square)            | rc3 goals     |
|                 | 7,636,159 um2      |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| core-domain     | at most 0.6 ns     | 0.221 ns (slow)                               | rc3 own       |
| skew, func      |                    |                                               | checks        |
+-----------------+--------------------+-----------------------------------------------+---------------+
| hold buffers    | under 8% of cell   | 2.41%                                         | rc3 own       |
|                 | area               |                                               | checks        |
+-----------------+--------------------+-----------------------------------------------+---------------+
| utilization,    | 56%                | 56.13% (56.87% routed)                        | rc3 make ci,  |
| placed after    |                    |                                               | own checks    |
| scan            |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| scan chains     | every flop, 16     | 5,668 of 5,668 flops in 16 chains of 354 to   | rc3           |
|                 | chains within 5%,  | 355 (0.3%), 4 groups of 1,417                 | check-chains  |
|                 | link pins in,      |                                               |               |
|                 | output pins out    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| shift stagger   | groups a quarter   | 0, 10, 20 and 30 ns; capture timed at 10 ns   | rc3 scan      |
| and capture     | of the 25 MHz      | and met                                       | description,  |
|                 | period apart,      |                                               | slack         |
|                 | capture at 100 MHz |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| scan shift      | every chain, no    | 16 chains pass from the scan description      | rc3           |
| simulation      | reset moving       |                                               | check-scan    |
+-----------------+--------------------+-----------------------------------------------+---------------+
| no control      | none               | none                                          | rc3           |
| output unknown  |                    |                                               | check-xprop   |
| after reset     |                    |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| coverage        | 90% of lines and   | 99.8% and 99.8%                               | rc3 coverage  |
|                 | branches           |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+
| mutants         | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 19 of 20 (95.0%)            | rc3 mutants   |
|                 | in control         |                                               |               |
+-----------------+--------------------+-----------------------------------------------+---------------+

Status at release
-----------------

Release 1.0 is signed off: run rc3 gave SIGNOFF PASS with the release bars, and every own check
passed. The RTL is frozen at commit 1b9c550 apart from the output port change of commit 9033aed
and its assertion (58405fb), which the design review (``doc/design_review.rst``) covers. The
function and its testbench, coverage and mutants, equivalence, crossings, the timing of every mode
and corner, the port budgets, the clock tree, the power grid and static drop of both workloads, DRC
and LVS of the filled GDS with bond pads, and the hand-off views are closed.

Known limits, none of them a sign-off miss:

- The descriptor count is at the end of its range, and the chip stays 21% below the 31,000-cell
  estimate in logic cells and 15% below it with buffers and ties (``runs/synth-02.rst``). Nothing is
  padded or cut.
- Power figures are typical-corner estimates without glitch power, and fast-corner paths at the
  SRAMs use the kit's -55 C views. What sign-off did not run or count, such as the kit's extra DRC
  rules and antennas on the pads' inputs, is listed above.
- Three mutants survive and are argued equivalent or not distinguishable in ``tb/README.rst``.
- The sign-off report prints an unjudged ``clock_skew_ns`` of 0.646 ns, whose span its help does
  not give. The core-domain skew of the specification is the project's measure, 0.221 ns over the
  ``clk_core`` flops and macros (0.577 ns with the three lockup latches), as recorded above.
