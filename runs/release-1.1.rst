release-1.1: the clean run of the release
=========================================

Release 1.1 is commit 7474ac3: release 1.0 with the statistics clear (``CTRL.CNT_CLR``) and ``ID``
0xDCC00002, carried as a functional ECO on 1.0's final database (``runs/eco-1.1.rst``). Its run,
``rel11``, started from a clean clone with an empty ``HOME`` and an empty ``build/``, and ran in
turn:

1. ``make ci``, which now also runs the ECO configuration's lock, design and bench checks on the
   patched copy,
2. ``make signoff-eco SIGNOFF_BARS=--release``: 1.0's flow to GDS, the patched copy and its
   synthesis, the cone patch, the ECO's two layout stages, fill and GDS, the whole
   ``signoff run signoff/espanola_dcc_eco.toml --release`` in the copy, the shift workload's
   ``--only grid,power,ir`` run at its own power, and the project's own checks on the ECO layout,
3. ``make eco-views``, the 1.1 hand-off views with their checks.

Every step ended with exit status 0 (make ci 22:18 to 22:27, make signoff-eco to 23:15, make eco-views
to 23:16). The whole sign-off printed ``SIGNOFF PASS espanola_dcc_eco`` with ``--release``: 30 passed;
lock, rebuilt, levels and faults not applicable. The shift workload's grid, power and ir passed
(20.2 mW, 0.158%), and every own check passed: skew 0.209 ns, hold buffers 2.39%, utilization
57.01%, 16 chains of 354 to 355, scan shift and four-state checks. The ECO's final DEF and GDS have
the same sha256 as those of run eco-r1.

The figures of ``runs/signoff.csv`` for ``espanola_dcc_eco`` were written by run ``eco-r1`` (commit
e9ca274, the same RTL, patches and scripts) with ``SIGNOFF_RECORD=--record``, and the record check of
rel11 compared against them.

What the release changes
------------------------

The files and make targets that this record names are those of commit 7474ac3, and the main line
no longer holds them.

Release 1.1 adds ``CTRL.CNT_CLR`` (bit 18), which zeroes ``EVENTS``, ``DROPPED``, ``TRUNCATED``,
``TRIG_REFUSED``, ``CYCLES_MAX`` and every ``LINK_ERRORS`` field so that a run can start without a
reset, and reads ``ID`` as 0xDCC00002. Nothing else changes at the ports or registers
(``doc/interface.rst``, Statistics clear). The change is a functional ECO on release 1.0's final
database, since 1.0 stays frozen. ``eco/rtl.patch`` and ``eco/bench.patch`` are applied to a copy
of the project, the patched RTL is synthesized there, the changed registers' fan-in cones are
copied into 1.0's routed database, the gates left dead are removed, only the new cells are placed
and only the touched nets are routed again (``runs/eco-1.1.rst``). At commit 7474ac3,
``make signoff-eco`` rebuilds 1.0, applies the ECO and runs the sign-off of
``signoff/espanola_dcc_eco.toml``, whose ``[frozen]`` table holds 1.0's ports, pins, pin order,
outline, placement and clock tree.

Excerpt of the sign-off report
------------------------------

::

    SIGNOFF PASS espanola_dcc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The frozen check's lines::

    PASS  frozen       7 of 7 items passed
    note: placement: frozen.except allows 937 changes
    cells_added=1688 cells_removed=937 cells_resized=0 cells_moved=0 nets_rerouted=3396

1.0 rebuilt inside the run
--------------------------

The 1.0 final DEF (sha256 f6921569a8e6...) and GDS (76d8f740c687...) rebuilt in rel11 equal the
other rebuilds of the same commits. Release 1.0's run rc3 recorded no sha256, so the comparison
with it rests on its timing figures, which are equal.

What the ECO changed
--------------------

========================================  ==============================================================
item                                      rel11
========================================  ==============================================================
cones changed                             332 register inputs: the 320 counter bits of ``u_regs``, the 10
                                          bits of ``u_pack.cycles_max`` and ``u_regs.spi_rdata[1:0]``
                                          (the ``ID`` bits)
cells copied from the new netlist         1,664 (``cone_patch.json``), 25 kinds
gates of 1.0 removed                      937, listed in ``signoff/espanola_dcc_eco.removed.toml``
cells added by the repairs                24 buffers on placement estimates; 18 copied cells resized on
                                          the extracted wires
1.0 cells moved or resized                0 and 0
nets rerouted                             3,396, of which 2,264 had their pins changed
flops added                               none; the chains, their order and the scan description are
                                          1.0's
========================================  ==============================================================

The worst setup paths through the new logic at slow, in func: ``u_evbuf.occupancy[2]`` to
``u_pack.cycles_max[7]`` +0.181 ns, to ``cycles_max[8]`` +0.194 ns, and ``u_regs.truncated_count[0]``
to ``truncated_count[31]`` +0.212 ns. No path through a new cell is among the reported worst hold
paths, and the worst hold stays +0.137 ns on a lockup latch's scan input, as in 1.0.

Margins of both releases
------------------------

Worst slack in ns from sign-off's path reports (``scripts/margin_table.py``), the scan-data paths
(ending on SCD, SCE or a lockup latch) apart from the functional ones. 1.0 is ``signoff run
signoff/espanola_dcc.toml --only slack`` on the 1.0 layout rebuilt from the same commit, whose
worst setup and hold (+0.16614 and +0.13701 ns) equal release 1.0's run rc3. The reports hold the
five worst paths of each path group, so a class that none of them reaches is marked as not
reported. In 1.0 the worst func setup, +0.166 ns, is the scan-in path from ``lnk_d[4]`` to the SCD
pin of ``g_stage[0].u_stage_ctl.rd_data[1]``, which func timing also times; the link receivers'
functional inputs start at +3.34 ns in both releases.

====================  ==============  =============  ==============  =============
mode, corner, check   1.0 functional  1.0 scan data  1.1 functional  1.1 scan data
====================  ==============  =============  ==============  =============
func, slow, setup     +0.798          +0.166         +0.181          +0.139
func, fast, hold      +0.152          +0.137         +0.152          +0.137
shift, slow, setup    +0.187          not reported   +0.187          not reported
shift, fast, hold     +0.152          +0.137         +0.152          +0.137
capture, slow, setup  +0.818          not reported   +0.200          not reported
capture, fast, hold   not reported    +0.137         not reported    +0.137
====================  ==============  =============  ==============  =============

Own checks on the ECO layout
----------------------------

All passed; figures as in the steps above.

Targets and results
-------------------

Every figure comes from run rel11 on commit 7474ac3. Power is computed at the typical corner only
and is an estimate.

+---------------------------+---------------------+----------------------------------------------------+
| target                    | limit               | measured                                           |
+===========================+=====================+====================================================+
| SIGNOFF PASS with the     | every check         | 30 passed, nothing open                            |
| release bars              |                     |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| no 1.0 cell moved or      | 0 and 0             | 0 and 0 (frozen check)                             |
| resized                   |                     |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| ports, pins, pin order,   | unchanged           | unchanged; 937 removed gates listed in             |
| outline, placement, clock |                     | ``signoff/espanola_dcc_eco.removed.toml``          |
| tree kept                 |                     |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| cells added               | at most 1,830       | 1,688                                              |
|                           | (1,664 copied and a |                                                    |
|                           | tenth)              |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| cells removed             | at most 937 (the    | 937                                                |
|                           | sweep)              |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| nets rerouted             | at most 3,971       | 3,396                                              |
|                           | (3,177 touched and  |                                                    |
|                           | a quarter)          |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| equivalence with the      | proved              | rtl and equiv pass                                 |
| patched RTL and the       |                     |                                                    |
| resynthesized netlist     |                     |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| setup, func, slow         | no negative slack   | +0.181 ns functional, +0.139 ns scan data          |
+---------------------------+---------------------+----------------------------------------------------+
| hold, every mode, fast    | no negative slack   | +0.137 ns                                          |
+---------------------------+---------------------+----------------------------------------------------+
| setup, shift and capture, | no negative slack   | +0.187 ns and +0.200 ns                            |
| slow                      |                     |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| core-domain skew, func    | at most 0.6 ns      | 0.209 ns                                           |
+---------------------------+---------------------+----------------------------------------------------+
| hold buffers              | under 8% of cell    | 2.39% (1,361 buffers, none added)                  |
|                           | area                |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| scan chains               | 16 chains within 5% | 5,668 flops in 16 chains of 354 to 355             |
+---------------------------+---------------------+----------------------------------------------------+
| scan shift simulation,    | pass                | pass                                               |
| four-state check          |                     |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| static IR drop, both      | at most 1.6% at     | 0.29% at 54.5 mW, 0.158% at 20.2 mW (estimates)    |
| workloads                 | their power         |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| DRC and LVS, no waiver    | clean               | DRC 0 markers, LVS clean                           |
+---------------------------+---------------------+----------------------------------------------------+
| event, first staging read | at most 330 core    | 316                                                |
| to last buffer write      | cycles              |                                                    |
+---------------------------+---------------------+----------------------------------------------------+
| 1.0 rebuilt inside the    | same final DEF and  | same DEF and GDS sha256 as the rebuild of the      |
| run                       | GDS as 1.0          | ECO's record run; rc3 of 1.0 recorded none, and    |
|                           |                     | the timing figures equal rc3's                     |
+---------------------------+---------------------+----------------------------------------------------+

Status at release
-----------------

Release 1.1 is signed off on its own configuration: run rel11 gave SIGNOFF PASS with the release
bars for ``espanola_dcc_eco``, and every own check passed on the ECO layout. Open, weak or not run,
none of them a sign-off miss:

- The worst functional setup path at slow is the new ``CYCLES_MAX`` compare at +0.181 ns (1.0:
  +0.798 ns on ``u_pack.word_parity`` to ``crc_state[43]``). The copy takes the new netlist's
  structure, which the repair only resized.
- The worst scan-in path is +0.139 ns (``lnk_d[2]`` to ``u_evbuf.desc_store[252]``) against 1.0's
  +0.166 ns. Its net was not touched by the patch, and the router rerouted about 1,100 nets beside
  the touched ones.
- The lock check is not applicable in the patched copy, which has no lock folder beside it. The
  project's own lock check (``make check-function``) passed in ``make ci``.
- The drawn mutants held none of the clear logic. The 45 single-bit mutants of it were applied by
  hand outside the project, and ``test=clear`` killed all of them (``tb/README.rst`` as
  ``eco/bench.patch`` changes it).
- ``CNT_CLR`` in test mode is not checked, and cannot be reached from the ports, since only one SPI
  access follows each ``rst_n`` there.
- The 1.0 bench's ``links`` run never applies its 1.25 ns link-clock phase step, which the bench
  patch leaves as it is.
- The kit's extra DRC rules are not run, as in 1.0, and the stricter antenna deck was not run on
  the 1.1 GDS.
- Power and drop are typical-corner estimates without glitch power, as in 1.0.
- Sign-off prints an unjudged ``clock_skew_ns`` of 0.642 ns. The project's core-domain skew is
  0.209 ns.
- At commit 7474ac3, ``make signoff`` signs off 1.0 alone, and ``make signoff-eco`` is the run that
  includes the ECO.
