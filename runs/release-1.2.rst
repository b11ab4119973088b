release-1.2: the clean run of the release
=========================================

Release 1.2 is commit 6f159b7: the release 1.1 function with functional clock gates on the
register banks that hold on most cycles, as a new layout through the main flow
(``runs/power-01.rst``, ``runs/gating-01.rst``). Its run, ``rel12``, started from a clean clone of
that commit with an empty ``HOME`` and an empty ``build/``, with the locked folder beside the clone
as CI has it, and ran in turn:

1. ``bash .ci/run``, which runs ``make ci``,
2. ``make signoff SIGNOFF_BARS=--release``: the flow to GDS with 8 threads, the whole ``signoff run
   signoff/espanola_dcc.toml --release``, the shift workload's ``--only grid,power,ir`` run at its
   own power, and the project's own checks on the routed design,
3. ``make views``, the hand-off views with their checks.

Every step ended with exit status 0 (``.ci/run`` 04:17 to 04:24, ``make signoff`` to 04:53,
``make views`` to 04:54, 37 minutes in all). The whole sign-off printed ``SIGNOFF PASS`` with
``--release``: 30 passed; frozen, rebuilt, levels and faults not applicable. The record check
compared the run with the figures that run sig12 wrote with ``SIGNOFF_RECORD=--record`` on the
same design, and all 21 agree. The shift workload's grid, power and ir passed, and every own
check and the views' checks passed.

The final DEF and GDS have the same sha256 as those of the working build of run sig12::

    b936a57b796992be82326171167357a2c8ae39c74413812486018ecc4ad69f4b  build/flow/final/espanola_dcc.def
    0632ad84fcd7c573a864d8b8f5f957d998ac8d053190f45a49d4d00145142dae  build/flow/final/espanola_dcc.gds

What the release changes
------------------------

Release 1.2 keeps the function, ports, registers and ``ID`` (0xDCC00002, the register map's
revision) of release 1.1 and lowers the power of the sustained 200 kHz workload from 54.5 to
37.7 mW. The register banks that hold on most cycles are clocked through 84 functional clock gates,
which leave 3,472 of the 5,672 flops and the clock tree below them without an edge while they hold
(``doc/spec.rst``, Functional clock gates). These banks are the descriptor entries, the bank,
staging and read output registers, the sequencer's status and shift registers, the packer's event
context, link words and slot status, the trigger slot numbers, and the register file's
configuration, counters and error fields. Since the clock tree, the scan groups and the chains
change, 1.2 is a new layout through the main flow, on a square outline that the flow derives at 56%
utilization and that stays inside the locked die-area ceiling. The change was reviewed before the
RTL changed (``doc/design_review.rst``, Release 1.2), and ``runs/power-01.rst`` and
``runs/gating-01.rst`` record the breakdown, the plan and the layouts.

Later commits change only documents and records.

Excerpt of the sign-off report
------------------------------

::

    PASS  slack        57 of 57 items passed, 330 s
    PASS  power        5 of 5 items passed, 604 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  lvs          27 of 27 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1098 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=23018 die_area_um2=7.5726e+06 core_area_um2=4.105e+06
      cell_area_um2=6.1108e+05 power_mw=37.709 setup_slack_ns=0.097429 hold_slack_ns=0.11525 ...
    SIGNOFF PASS espanola_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The shift workload and the own checks::

    figures: power_mw=20.437            (shift, ir 0.150% VDD, 0.136% VSS)
    CHAINS PASS                         5,672 flops, 16 chains of 354 to 355, groups of 1,418
    SCAN PASS
    XPROP PASS
    FIGURE clock_skew_clk_core_ns 0.360
    FIGURE hold_buffer_share_pct 4.20
    FIGURE utilization_pct 57.23

Power by kind
-------------

Sign-off figures in mW at the typical corner, estimates. 1.1 is the ECO layout of commit 7474ac3
rebuilt and run again for its kinds (run r11-power, the same 54.504 mW as rel11). The 1.2 baseline
is the 1.1 function taken through the main flow without the gates (run base, ``runs/power-01.rst``).
The last three rows split the same totals into internal, switching and leakage power.

=============  ===============  ===================  ===========  ==================
kind           1.1 (r11-power)  1.2 baseline (base)  1.2 (rel12)  change, 1.1 to 1.2
=============  ===============  ===================  ===========  ==================
clock tree     9.316            8.709                4.702        -4.614
sequential     22.475           22.370               10.342       -12.133
combinational  2.381            2.360                2.341        -0.040
SRAMs          3.192            3.190                3.189        -0.003
pads           17.141           17.129               17.134       -0.007
total          54.504           53.758               37.709       -16.795
internal       33.116           33.286               19.811
switching      21.376           20.455               17.880
leakage        0.012            0.017                0.017
=============  ===============  ===================  ===========  ==================

The goal of 46.3 mW is met by 8.6 mW. The shift workload reads 20.437 mW against 1.1's 20.2 mW
(run rel11), with a drop of 0.150% against 0.158%. In shift every functional gate is open, so the
flops and the tree below the gates see the same edges as in 1.1, and the rise is the 84 gates
themselves and the deeper tree.

Margins
-------

Worst slack in ns from sign-off's path reports (``scripts/margin_table.py``), the scan-data paths
(ending on SCD, SCE or a lockup latch) apart from the functional ones. The reports hold the five
worst paths of each path group, so a class that none of them reaches is marked as not reported.
The clock-gating checks of the 96 gates are timed in every mode and corner, since sign-off turns on
the timer's gated-clock checks, and none is among the worst paths in func or capture.

======================  ==============  ==============  ==============  ==============
mode, corner, check     1.1 func        1.1 scan data   1.2 func        1.2 scan data
======================  ==============  ==============  ==============  ==============
func, slow, setup       +0.181          +0.139          +0.987          +0.097
func, fast, hold        +0.152          +0.137          +0.115          +0.124
shift, slow, setup      +0.187          not reported    +0.479          not reported
shift, fast, hold       +0.152          +0.137          +0.115          +0.124
capture, slow, setup    +0.200          not reported    +0.670          not reported
capture, fast, hold     not reported    +0.137          +0.115          +0.124
======================  ==============  ==============  ==============  ==============

The worst setup, +0.097 ns, is the scan-in path from ``lnk_d[4]`` to the SCD pin of
``u_regs.bad_count[5]``, which func timing times against the 5.6 ns link budget. The worst hold,
+0.115 ns at fast in every mode, is the data input of a link word from the nibble history.

Targets and results
-------------------

Every figure comes from run rel12 on commit 6f159b7 unless the run column names another. Power
is computed at the typical corner only and is an estimate.

+--------------------------------+-----------------------------+------------------------------+--------+
| target                         | limit                       | measured                     | run    |
+================================+=============================+==============================+========+
| SIGNOFF PASS with the release  | every check                 | 30 passed, nothing open      | rel12  |
| bars                           |                             |                              |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| sustained workload's power     | at most 46.3 mW (15% below  | 37.709 mW                    | rel12  |
|                                | 1.1's 54.5 mW), a goal of   |                              |        |
|                                | the project's configuration |                              |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| function unchanged             | the locked testbench, the   | 17 of 17 runs, rtl and equiv | rel12  |
|                                | model, rtl and equiv        | pass                         |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| event, first staging read to   | at most 330 core cycles     | 316                          | rel12  |
| last buffer write              |                             |                              |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| setup and hold, func, shift    | no negative slack           | setup +0.097 ns, hold        | rel12  |
| and capture, slow and fast, 5% |                             | +0.115 ns                    |        |
| OCV, clock-gating checks       |                             |                              |        |
| included                       |                             |                              |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| port budgets                   | as the limits               | met (output setup +1.010 ns  | rel12  |
|                                |                             | slow, SPI output hold        |        |
|                                |                             | +1.759 ns fast)              |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| core-domain skew, func         | at most 0.6 ns              | 0.360 ns                     | rel12  |
|                                |                             |                              | own    |
|                                |                             |                              | checks |
+--------------------------------+-----------------------------+------------------------------+--------+
| hold buffers                   | under 8% of cell area       | 4.20%                        | rel12  |
|                                |                             |                              | own    |
|                                |                             |                              | checks |
+--------------------------------+-----------------------------+------------------------------+--------+
| utilization                    | 56% placed after scan       | 56.19% (57.23% routed)       | rel12  |
+--------------------------------+-----------------------------+------------------------------+--------+
| outline                        | square, at most             | 2,751.84 um, 7,572,624 um2   | rel12  |
|                                | 7,636,159 um2               |                              |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| scan                           | every flop and gate         | 5,672 flops in 16 chains of  | rel12  |
|                                | scanned, 16 chains within   | 354 to 355, groups of 1,418; | own    |
|                                | 5%, four groups 10 ns apart | 84 gates each in one group   | checks |
+--------------------------------+-----------------------------+------------------------------+--------+
| scan shift simulation,         | pass                        | pass                         | rel12  |
| four-state check               |                             |                              | own    |
|                                |                             |                              | checks |
+--------------------------------+-----------------------------+------------------------------+--------+
| static IR drop, sustained run  | at most 1.6% at its power   | 0.206% (2.47 mV) at 37.7 mW  | rel12  |
+--------------------------------+-----------------------------+------------------------------+--------+
| static IR drop, shift workload | at most 1.6% at its power   | 0.150% (1.81 mV) at 20.4 mW  | rel12  |
+--------------------------------+-----------------------------+------------------------------+--------+
| DRC with seal ring, fill and   | clean, no waiver            | DRC 0 markers, LVS clean     | rel12  |
| bond pads, and LVS             |                             |                              |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| coverage and mutants           | 90% of lines and branches;  | 99.8% and 99.8%; 28 of 30,   | rel12  |
|                                | 26 of 30, 14 of 20          | 19 of 20                     |        |
+--------------------------------+-----------------------------+------------------------------+--------+
| standard cells                 | about 31,000 (estimate)     | 21,924 logic cells, 23,018   | rel12  |
|                                |                             | with buffers and ties, at    |        |
|                                |                             | ``DESC_ENTRIES`` = 48        |        |
+--------------------------------+-----------------------------+------------------------------+--------+

Status at release
-----------------

Release 1.2 is signed off: every target above is met, with the power goal of 46.3 mW beaten by
8.6 mW, and ``signoff/pending`` is empty. Open, weak or not run, none of them a sign-off miss:

- The worst setup is the scan-in path from ``lnk_d[4]`` to the SCD pin of ``u_regs.bad_count[5]``,
  +0.097 ns (1.1: +0.139 ns from ``lnk_d[2]``), and the worst functional setup is +0.987 ns.
- The core-domain skew rose from 0.209 to 0.360 ns and the hold-buffer share from 2.39% to 4.20%,
  inside their limits, since the tree balances 84 gated subtrees against the free ones.
- The shift workload rose by 0.2 mW (20.437 against 20.2 mW), the gates' own power in shift.
- The gates' enables are seen only through the ports, by the same locked runs as 1.1. Of the
  drawn mutants, one in a gate enable (a descriptor entry's, stuck at 0) was caught by
  ``test=links``.
- Three mutants survive. The report printed them as::

      survivor 7 (all): rtl/regfile.sv:341: u_core.u_regs.events_count[9] stuck at 0 in
      'events_count <= events_count + 32'd1;'
      survivor 26 (all): rtl/link_rx.sv:159: '!idle_word' stuck at 1 in
      'boundary & in_packet & !idle_word', in the logic of u_core.g_link[6].u_link.packet_word
      survivor 102 (control): rtl/packer.sv:184: u_core.u_pack.take inverted in
      'take && event_last', in the logic of u_core.u_pack.event_admitted

  with one more (the reset term of link 1's slot-status gate, inverted) replaced by the command's
  proof that it changes no output, and two set aside by rule. An earlier version of this record
  called them the same three as in 1.0 and 1.1. They are not: the first, a bit of the ``EVENTS``
  count that no run carries past 511, takes the place of 1.0's and 1.1's ``u_gate_spi2`` survivor,
  which this draw does not hold. Release 1.3 catches it. ``tb/README.rst`` gives the answer to each.
- The testbench's ``links`` run never applies its 1.25 ns link-clock phase step, a weakness found
  in 1.1 that stayed while the testbench was locked. Release 1.3 mends it (``tb/README.rst``).
- The kit's extra DRC rules and the stricter antenna deck were not run, and sign-off does not see
  antennas on the pads' inputs, for want of gate areas in their LEF.
- Power is a typical-corner estimate without glitch power. The fast corner of the SRAMs uses the
  kit's -55 C views.
- The chip has 21,924 logic cells against the 31,000 estimate, at ``DESC_ENTRIES`` = 48, the end of
  its range. The enable logic that the gates made redundant is gone, and nothing is padded.
