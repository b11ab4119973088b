release-2.1: the packer's CRC loop rebuilt, timed by both revisions of the cells
================================================================================

Release 2.1 is commit c1f1577: release 2.0 with the packer's CRC update written as balanced parities
(``runs/speed-03.rst``), the 1.4 function and testbench, a new layout built with the 110.22 MHz
constraints and signed off at 110.22 MHz and at 100.2 MHz, and three new checks: the timing of the
final layout by the kit's revision 0.1.4 of the cells, the packer's proof and comparison against
release 2.0, and the timing models against the flat design. Its run, ``rel21``, started from a
clean clone of that commit with an empty ``HOME`` and an empty ``build/``, with the locked folder
beside the clone as CI has it, and ran in turn:

1. ``bash .ci/run``, which runs ``make ci``,
2. ``make signoff SIGNOFF_BARS=--release``: the flow to GDS with 8 threads, the whole ``signoff run
   signoff/espanola_dcc.toml --release`` and ``signoff run signoff/espanola_dcc_110.toml
   --release``, the shift workload's ``--only grid,power,ir`` run at its own power, and the
   project's own checks on the routed design with their cases: chains, scan shift, four-state
   simulation, skew, hold share, utilization, the gate proof against release 1.1, the packer's
   proof and comparison against release 2.0, and the timing by the kit's 0.1.4 cells,
3. ``make views``, the hand-off views of both grades with their checks, the timing models' included.

Every step ended with exit status 0: ``.ci/run`` from 00:54 to 01:11 (17 minutes), ``make signoff``
to 02:06 (55 minutes, the flow from synthesis included) and ``make views`` in 70 seconds, 73 minutes
in all. Both whole sign-offs printed ``SIGNOFF PASS`` with ``--release``, 30 checks passed each
(frozen, rebuilt, levels and faults not applicable), and every own check, every case and the views'
checks passed.

The final DEF and GDS have the same sha256 as those of the working build of runs crc-a, sig27,
kit21, extra27, antenna27 and strict27::

    d7e4e18611791328ff16647359d33bd3a31027fdf4a222465e63219184c5a400  build/flow/final/espanola_dcc.def
    be522521a281e160a82c1135ce37b2827fe9e8ab801129febde9c430a9fe2182  build/flow/final/espanola_dcc.gds

What the release changes
------------------------

Release 2.1 rebuilds the packer's CRC update so that the 110.22 MHz grade also closes by the kit's
current revision (0.1.4) of the standard cells, which sign-off does not read. By that revision,
release 2.0's CRC loop was 0.232 ns short at 9.072 ns (``runs/speed-03.rst``).

- Each bit of the CRC-32 update is one parity over a fixed mask of the word and the state, which
  the serial form gives at elaboration, so synthesis builds balanced trees. The loop went from 20
  XOR cells in series to 7 on the routed layout. Registers, cycles, bank writes and ``out_d`` are
  those of 2.0, and the function of 1.4 is unchanged. The change was reviewed
  (``doc/design_review.rst``, Release 2.1).
- ``make check-packer`` proves the packer equal to 2.0's register by register, and
  ``make check-packer-compare`` runs 2.0's packer beside the chip's in every bench run at both
  periods, bank write by bank write (501,652 writes, no mismatch). Each fails on its mutant.
- ``make flow-kit-timing`` times the final layout by revision 0.1.4 at 9.072 ns, with setup in every
  mode at slow and hold in every mode at slow, typical and fast. It fails on release 2.0's layout
  (-0.232 ns) and passes on 2.1's (+0.293 ns).
- ``make check-models``, run by ``make views``, reads the 110.22 MHz slow timing model in a board
  netlist and compares every port with the flat design (``doc/integration.rst``, Timing models).
- The flow, constraints, floorplan and testbench are those of 2.0, and the gate proof keeps its
  reference of release 1.1's RTL with the 1.4 patch.

The commits after c1f1577 that record the release change only records and documents.

Excerpt of the sign-off reports
-------------------------------

The 100.2 MHz configuration::

    PASS  slack        57 of 57 items passed, 448 s
    PASS  bench        17 of 17 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 651 s
    PASS  lvs          27 of 27 items passed, 835 s
    PASS  power        5 of 5 items passed, 943 s
    PASS  gatesim      24 of 24 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 954 s
    PASS  drc          3 of 3 items passed, 958 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=22737 ... cell_area_um2=6.1883e+05 power_mw=37.899 period_ns=9.98
      setup_slack_ns=0.49644 hold_slack_ns=0.11514 ...
    SIGNOFF PASS espanola_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 110.22 MHz configuration::

    PASS  bench        17 of 17 items passed, 442 s
    PASS  slack        57 of 57 items passed, 478 s
    PASS  coverage     3 of 3 items passed, 516 s
    PASS  lvs          27 of 27 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  power        5 of 5 items passed, 942 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  ir           2 of 2 items passed, 985 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=6.1883e+05 power_mw=40.597 period_ns=9.072 setup_slack_ns=0.4102
      hold_slack_ns=0.11514 ...
    SIGNOFF PASS espanola_dcc_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each run with the figures that run sig27 wrote on the same design, and
all 21 agree in each. The static drop of the sustained run is 0.193% (VDD) and 0.172% (VSS) at
100.2 MHz, and 0.205% and 0.183% at 110.22 MHz.

The shift workload, the own checks and the proofs::

    figures: power_mw=19.651            (shift, ir 0.147% VDD, 0.125% VSS)
    CHAINS PASS
    lengths 363 to 364 (0.3% apart), 2186 shifts a chain, 116744 scan-out samples and 5 loads compared
    SCAN PASS
    XPROP PASS                          RTL
    XPROP PASS                          final netlist, spare cells included
    clock skew: clk_core at slow, 4401 sinks, ... spread 0.343 ns
    clock skew: clk_core at fast, 4401 sinks, ... spread 0.137 ns
    FIGURE hold_buffer_share_pct 2.35
    FIGURE utilization_pct 57.42
    gate proof PASSED
    packer proof PASSED
    72 runs in 158 s on 8 threads
    PACKER COMPARE PASS

    mode     corner  check  slack_ns  failing  endpoint          (kit's 0.1.4 cells, 9.072 ns)
    func     slow    setup  0.2930    0        out_d[0]
    shift    slow    setup  0.3983    0        u_core.u_evbuf.bank_q[47]$_DFF_P_/D
    capture  slow    setup  0.8703    0        spi_miso
    func     slow    hold   0.2940    0        u_core.u_pack.link_header[35]$_DFF_P_/D
    func     fast    hold   0.0880    0        u_core.u_framer.send_word[24]$_DFFE_PN0P_/SCD

Each own check's failing case failed as it must: skew 0.800 ns, hold share 23.91%, utilization
76.67%, the gate proof of the case with a missed enable, the packer proof with one mask bit flipped,
the comparison with SP1 on the other parity's CRC (a mismatch in every run, for example
``workload_9.98_1: PACKER MISMATCH at 1280336.695 ns``), and the 0.1.4 timing at 7.5 ns
(``func slow setup -1.1846 ns at out_d[0], 483 endpoints``) and on cells of another revision.

Decks on the 2.1 GDS
--------------------

The release bars leave the kit's extra DRC rules out at this size, so they ran on sig27's GDS, the
same file, with two antenna decks:

======================================================  =================  =======  =======
run                                                     rules              markers  time
======================================================  =================  =======  =======
extra27: ``signoff run ... -D decks=extra --only drc``  863 KLayout rules  0        1,245 s
antenna27: the kit's runner, ``--antenna_only``         the antenna deck   0        494 s
strict27: a stricter copy of the antenna deck           the antenna deck   0        472 s
======================================================  =================  =======  =======

strict27 ran the copy of the kit's ``antenna.drc`` that ``runs/release-2.0.rst`` gives. extra27
noted, as every run of these rules did, 876 markers inside the bond pads' and I/O cells' black
boxes, where a bond pad meets its cell, which sign-off does not count.

Views
-----

``make views`` wrote the views of both grades into ``build/flow/views``, stamped with layout
d7e4e186... and commit c1f1577. Each view SDC read alone passed at its grade's period, and the
model check passed on all 109 port checks (arcs within 10 ps). Its cases failed as they must: a
link setup arc moved 0.2 ns later (arcs 0.207 ns apart) and 0.2 ns earlier (the model 0.193 ns
optimistic), a hold arc left out, and a missing model.

Targets and results
-------------------

Every figure comes from the release run rel21, whose figures equal sig27's, unless the run column
names another. Power is computed at the typical corner only and is an estimate. The 2.0 column of
``runs/speed-03.rst`` gives the figures that 2.1 is held to.

+---------------------------+-----------------------+-------------------+-----------------+------------+
| target                    | limit                 | 100.2 MHz         | 110.22 MHz      | run        |
+===========================+=======================+===================+=================+============+
| SIGNOFF PASS with the     | every check           | 30 passed         | 30 passed       | rel21      |
| release bars              |                       |                   |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| function: bench,          | every run             | 17 of 17 bench    | 17 of 17;       | rel21      |
| gate-level runs, rtl,     |                       | items; gatesim 24 | gatesim 24 of   |            |
| equiv                     |                       | of 24             | 24              |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| packer against release    | proof equal; no       | 4 of 4 proofs;    | same            | rel21 own  |
| 2.0                       | output differs        | 501,652 bank      |                 | checks     |
|                           |                       | writes in 72      |                 |            |
|                           |                       | runs, no mismatch |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| coverage, lines and       | at least 90%          | 99.8%, 99.8%      | 100%, 100%      | rel21      |
| branches                  |                       |                   |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| mutants, all and control  | 85% of 30, 70% of 20  | 29 of 30, 19 of   | 29 of 30, 19 of | rel21      |
|                           |                       | 20                | 20              |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| event, first staging read | at most 330 core      | 316               | 316             | rel21      |
| to last buffer write      | cycles                |                   |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| setup, func, shift and    | no negative slack; at | +0.496 ns (shift, | +0.410 ns       | rel21      |
| capture, every corner,    | 110.22 MHz at least   | bank read)        | (func,          |            |
| sign-off's cells          | 2.0's +0.245 ns       |                   | ``out_d[0]``)   |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| setup in every mode at    | no negative slack     | \-                | setup +0.293 ns | rel21 own  |
| slow, hold in every mode  |                       |                   | (func,          | checks     |
| and corner, by the kit's  |                       |                   | ``out_d[0]``),  |            |
| 0.1.4 cells at 9.072 ns   |                       |                   | hold +0.088 ns  |            |
|                           |                       |                   | (fast)          |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| hold, every mode and      | no negative slack     | +0.115 ns         | +0.115 ns       | rel21      |
| corner                    |                       |                   |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| sustained workload's      | at most 46.3 mW at    | 37.90 mW          | 40.60 mW        | rel21      |
| power                     | 100.2 MHz; within 2%  |                   | (+0.1%)         |            |
|                           | of 2.0's 40.55 mW at  |                   |                 |            |
|                           | 110.22 MHz            |                   |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| cell area                 | within 2% of 2.0's    | 618,828 um2       | same layout     | rel21      |
|                           | 625,894 um2           | (-1.1%)           |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| static IR drop, sustained | at most 1.6% at its   | 0.193% (2.32 mV)  | 0.205%          | rel21      |
| run                       | power                 |                   | (2.46 mV)       |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| static IR drop, shift     | at most 1.6% at its   | 0.147% (1.76 mV)  | same layout and | rel21      |
| workload                  | power                 | at 19.7 mW        | test clock      |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| core-domain skew, func    | at most 0.6 ns        | 0.343 ns at slow, | same layout     | rel21 own  |
|                           |                       | 0.137 ns at fast  |                 | checks     |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| hold buffers              | under 8% of cell area | 2.35%             | same layout     | rel21 own  |
|                           |                       |                   |                 | checks     |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| utilization, placed cells | 56% placed, at most   | 57.42% routed     | same layout     | rel21 own  |
| and macros                | 60% routed            |                   |                 | checks     |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| scan                      | 16 chains within 5%,  | 363 to 364, shift | same layout     | rel21 own  |
|                           | four groups           | simulation passes |                 | checks     |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| four-state check, RTL and | no unknown after      | pass              | same            | rel21 own  |
| netlists                  | reset                 |                   |                 | checks     |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| timing models against the | each port's arcs      | \-                | 109 port checks | rel21      |
| flat design               | within 50 ps, never   |                   | within 10 ps at | views      |
|                           | optimistic            |                   | slow            |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| DRC with seal ring, fill  | clean, no waiver      | DRC 0, LVS clean  | DRC 0, LVS      | rel21      |
| and bond pads, and LVS    |                       |                   | clean           |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| the kit's extra DRC rules | clean                 | 863 rules, 0      | same GDS        | extra27,   |
| and antenna decks         |                       | markers; antenna  |                 | antenna27, |
|                           |                       | and stricter      |                 | strict27   |
|                           |                       | antenna deck 0    |                 |            |
|                           |                       | markers           |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+
| die area                  | at most 7.6362 mm2    | 7.5726 mm2        | same            | rel21      |
|                           |                       | (2,751.84 um      |                 |            |
|                           |                       | square)           |                 |            |
+---------------------------+-----------------------+-------------------+-----------------+------------+

Status at release
-----------------

Both configurations are signed off on the release layout, and ``signoff/pending`` is empty. Open or
weak, none of them a sign-off miss:

- The thinnest classes at 110.22 MHz are the output registers (+0.410 ns against a 0.527 ns lag
  window) and the bank reads (+0.479 ns). The kit's 0.1.4 cells read them 0.03 to 0.12 ns lower,
  and its hold at the fast corner is +0.088 ns.
- Four classes with over 0.8 ns to spare lost more than 0.05 ns against rel20, because the new
  netlist was placed anew and the flow repairs only to its 0.25 ns margin. They are the
  multiply-compare (+1.243 to +0.832 ns), the framer (+1.723 to +1.382), the bank mux and bank
  inputs (+3.710 to +1.803), and the event buffer's descriptor path and the crossings' bound (0.07
  and 0.06 ns).
- No bench run reaches a kill or a clear in a cycle in which SP1 enters the CRC. The
  register-by-register proof covers that cycle (``runs/speed-03.rst``). The comparison compares
  unknown bits exactly, so a partly unknown word would show as a mismatch.
- Sign-off's ``rtl`` check leaves the 64 bits of ``crc_state`` (and 21 product bits, 20 in 2.0) to
  random cycles, and the flow's equivalence run proves them.
- A timing model shows up to 0.14 ns less slack at the output ports than the chip has, the clock
  reconvergence credit that a model cannot carry. The models were compared at 110.22 MHz and the
  slow corner only.
- Scan capture runs from the 100 MHz test clock at both grades, so the 110.22 MHz grade is not
  screened at speed by scan (``doc/integration.rst``, Speed grade 110.22 MHz).
- The flow's estimates before routing are not scaled by corner. A setup margin of 0.25 ns stands
  in.
- At 9.072 ns a placed link edge in the bench sits only 0.56 ns from a core edge, and whether
  ``LINK_RST`` lands inside the dropped event's channels in ``full`` is set by timing and not seen
  at the ports (``tb/README.rst``). The threshold-write timing is documented from the RTL, and no
  bench run checks its exact cycles.
- Power is computed at the typical corner only.
- The gate proof's reference is release 1.1's RTL with the 1.4 register-map patch
  (``tests/gates/flags_1.4.patch``) applied, and the packer's proof reads release 2.0's packer from
  the history.
