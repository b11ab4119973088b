release-1.4: the data-loss flags, signed off as a metal-only change
====================================================================

Release 1.4 is commit 1262c39: release 1.3's sources, the patches and stage of ``eco/`` and the ECO
configuration ``signoff/espanola_dcc_eco.toml``. ``runs/eco-1.4.rst`` gives the plan, the attempts
and the change.

What the release changes
------------------------

The files that this record names in ``eco/``, ``signoff/espanola_dcc_eco.toml`` and
``scripts/mask_list.py``, and the commands ``make signoff-eco``, ``make eco-views`` and
``make eco-mutants``, are those of commit 1262c39 and are not on the main line.

Release 1.4 adds two sticky data-loss flags to ``STATUS``, ``TRUNC_SEEN`` (bit 4, set while
truncation is on) and ``DROP_SEEN`` (bit 5, set with each count of ``DROPPED``), both cleared by
``rst_n`` and ``CTRL.CNT_CLR`` and kept through ``LINK_RST`` and ``CORE_RST``, and sets ``ID`` to
0xDCC00003 (``doc/interface.rst``, Data-loss flags). Nothing else changes at the pins or registers.

It is the first metal-only change on release 1.3. Every cell of 1.3, fill and tie cells included,
keeps its master and place. The flags, their next-state logic and the three new read terms are
built from 14 spare cells of two clusters near the register file (g0202 and g0102), joined by new
wires on ``Metal1`` to ``Metal4`` (``doc/integration.rst``, Release 1.4; ``runs/eco-1.4.rst``).

- The 1.3 RTL, testbench and scripts stay as they are, so ``make signoff`` still rebuilds and signs
  off 1.3 with rel13's DEF and GDS. The RTL and bench changes are ``eco/rtl.patch`` and
  ``eco/bench.patch``, which make applies to a copy in ``build/eco/project``.
- ``eco/spare_plan.py`` finds the cells and nets in 1.3's final netlist, recognizing the register
  file's signals by their truth tables and the clusters by distance. ``eco/metal_eco.tcl`` joins 41
  pins on 1.3's final database, routes only the change's 35 nets, each on its own layer range,
  puts the fill back away from the new wires, and fails if any cell moved. The finishing of 1.3
  writes the GDS with seal ring, bond pads and fill.
- ``signoff/espanola_dcc_eco.toml`` includes the same locked limits and a ``[frozen]`` table
  started from 1.3's final DEF, holding base layers, placement, clock tree, ports, pins, pin order,
  outline and every layer from ``Via4`` up, with goals of no added, removed, moved or resized cell
  and at most 36 rerouted nets (the change's 35 and the fill, which the check counts as one net).
- The mask list is ``Metal1``, ``Via1``, ``Metal2``, ``Via2``, ``Metal3``, ``Via3`` and
  ``Metal4``. Every base layer and everything from ``Via4`` up, fill included, is identical to 1.3
  (``scripts/mask_list.py``, which fails on a moved ``Activ`` shape).
- The change was reviewed from the requirements, the specification and the plan. Its five faults
  and one found by the bench patch are in ``doc/design_review.rst`` (Release 1.4), all in
  documents.

``make signoff-eco`` rebuilds 1.3 from a clean checkout, applies the change and runs the ECO
configuration's whole sign-off, the shift workload's drop and the own checks on the 1.4 layout.

Run sig14
---------

``make signoff-eco SIGNOFF_RECORD=--record`` on the working build of commit ce62fc3, whose scripts,
patches and configuration 1262c39 keeps unchanged. The 1.3 database was the working build's, with
rel13's sha256. The whole sign-off::

    PASS  frozen       13 of 13 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  slack        57 of 57 items passed, 547 s
    PASS  bench        17 of 17 items passed, 839 s
    PASS  coverage     3 of 3 items passed, 853 s
    PASS  rtl          7 of 7 items passed, 871 s
    PASS  gatesim      24 of 24 items passed, 1001 s
    PASS  power        5 of 5 items passed, 1026 s
    PASS  lvs          27 of 27 items passed, 1026 s
    PASS  drc          3 of 3 items passed, 1051 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS espanola_dcc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

    pass cells_added: 0 (at most 0)      pass cells_moved: 0 (at most 0)
    pass cells_removed: 0 (at most 0)    pass cells_resized: 0 (at most 0)
    pass nets_rerouted: 36 (at most 36)  pass power_mw: 37.985 (at most 46.3)

The record check was not applicable because the run wrote the figures. The shift workload's drop
(``-D power_mode=shift``): 20.14 mW, VDD 0.145% (1.74 mV), VSS 0.132%. Own checks on the 1.4 layout:
chains 363 to 364 in groups of 1,452 and 1,453 with the flags at positions 110 and 112 of chain 4,
the shift simulation of every chain, the four-state check of the RTL and of the 1.4 netlist with
both flags watched (and its case of the ``trunc_seen`` flop without reset, which fails), skew
0.382 ns, hold buffers 22,918 of 631,649 um2 (3.63%), utilization 57.73%, the mask list and its
case, and the timing of the paths through the spares.

Margins from sign-off's path reports (``scripts/margin_table.py``), with the scan-data paths (ending
on SCD, SCE or a lockup latch) apart, in ns:

======================  ==============  ==============  ==============  ==============
mode, corner, check     1.3 func        1.3 scan data   1.4 func        1.4 scan data
======================  ==============  ==============  ==============  ==============
func, slow, setup       +1.045          +0.036          +1.045          +0.036
func, fast, hold        +0.129          +0.131          +0.129          +0.131
shift, slow, setup      +0.389          not reported    +0.389          not reported
shift, fast, hold       +0.129          +0.131          +0.129          +0.131
capture, slow, setup    +0.716          not reported    +0.706          not reported
capture, fast, hold     +0.129          +0.131          +0.129          +0.131
======================  ==============  ==============  ==============  ==============

Only capture setup moved, by 0.010 ns, on the path from ``u_spi.req_read`` to ``spi_miso``. That
path passes through no spare, and the cause of the small loss was not traced. The paths through the change's spares have
+5.439 ns of setup slack (slow) and +0.185 ns of hold (fast) in func (``eco/new_paths.py``).

Decks on the 1.4 GDS
--------------------

======================================================  =================  =======  =======
run                                                     rules              markers  time
======================================================  =================  =======  =======
extra14: ``signoff run ... -D decks=extra --only drc``  863 KLayout rules  0        1,196 s
antenna14: the kit's runner, ``--antenna_only``         the antenna deck   0        457 s
======================================================  =================  =======  =======

The antenna run printed::

    INFO    | Completed running Antenna checks.
    INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

Views
-----

``make eco-views`` wrote the 1.4 views (GDS, LEF, Liberty and SPEF at three corners, netlist, SDC by
mode, pinout, scan description, spare list) in ``build/eco/layout/views`` and their checks passed.
The spare list gains a ``use`` column, which names the function of the 14 cells that 1.4 uses.

Release run rel14
-----------------

rel14 ran on a clean clone of 1262c39 with an empty ``build/`` and HOME, 58 minutes in all::

    start 15:00:44 1262c39
    ci exit 0 15:15:16
    signoff-eco exit 0 15:58:13
    views exit 0 15:58:39

``.ci/run`` (``make ci``, with the ECO configuration's lock, design and bench on the patched copy)
passed in 14.5 minutes. ``make signoff-eco SIGNOFF_BARS=--release`` rebuilt 1.3 to GDS, applied the
change and ran the whole sign-off with the release bars::

    PASS  frozen       13 of 13 items passed, 181 s
    PASS  drc          3 of 3 items passed, 1226 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS espanola_dcc_eco: 31 passed; not applicable: rebuilt, levels, faults

with the same figures as sig14 (power 37.985 mW, setup +0.036432 ns, hold +0.12899 ns,
``nets_rerouted`` 36, no cell changed). The shift workload's drop passed (20.14 mW, VDD 0.145%), and
so did every own check: chains, shift simulation, both four-state checks with their flag case, skew,
hold buffers, utilization, the mask list (``Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4``) with its
``Activ`` case, and the paths through the spares. ``make eco-views`` built the 1.4 views and their
checks passed. The sha256 of the run's layouts:

===========================  ====================================================================
file                         sha256
===========================  ====================================================================
1.3 base, final DEF          12996cd4e82de5e16c3a324c57a44cefaf113a8e6a6583ac41f556a675cd06fe
1.3 base, final GDS          91aaceee1250529c759d50e250ca0171c43d106f337959cc45ab85dabe07a099
1.4 final DEF                b033e2afa15b26842e92b8f0569b71644f32ae09195c16365b36846896b18369
1.4 final GDS                62ab66a82cb9da218e8966c6d864a9e67c2115075985d507dd9aa15da7da0df1
===========================  ====================================================================

The 1.3 base equals rel13's final DEF and GDS, and the 1.4 files equal the working build's of sig14.
Later commits change only documents and records.

Targets and results
-------------------

Every figure was printed by runs rel14 and sig14 alike, unless the run column names another. Power
is computed at the typical corner only and is an estimate.

+----------------------------+-----------------+--------------+-------------------------+--------------+
| target                     | limit           | 1.3 (rel13)  | 1.4                     | run          |
+============================+=================+==============+=========================+==============+
| SIGNOFF PASS of the ECO    | every check     | 30 passed    | 31 passed, nothing open | rel14        |
| configuration with the     |                 |              |                         |              |
| release bars               |                 |              |                         |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| metal-only: cells added,   | 0 each          | \-           | 0, 0, 0, 0; base        | rel14, sig14 |
| removed, moved, resized    |                 |              | layers, placement,      |              |
|                            |                 |              | clock tree, pins and    |              |
|                            |                 |              | ``Via4`` up unchanged   |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| nets rerouted              | at most 36 (the | \-           | 36                      | rel14, sig14 |
|                            | change's 35 and |              |                         |              |
|                            | the fill)       |              |                         |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| masks to remake            | the new wires'  | \-           | ``Metal1``, ``Via1``,   | rel14, sig14 |
|                            | layers only, no |              | ``Metal2``, ``Via2``,   | own checks   |
|                            | base layer      |              | ``Metal3``, ``Via3``,   |              |
|                            |                 |              | ``Metal4``              |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| function                   | the patched     | 17 of 17     | 17 of 17 bench items    | rel14, sig14 |
|                            | testbench, the  |              | with the flags' checks; |              |
|                            | model, rtl and  |              | gate-level runs, rtl    |              |
|                            | equiv           |              | and equiv pass          |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| flags' logic against its   | each seen to    | \-           | 9 of 9 hand mutants     | sig14, make  |
| mutants                    | fail a run      |              | caught; the draw took   | eco-mutants  |
|                            |                 |              | none there              |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| sustained workload's power | at most 46.3 mW | 37.973 mW    | 37.985 mW               | rel14, sig14 |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| event, first staging read  | at most 330     | 316          | 316                     | rel14, sig14 |
| to last buffer write       | core cycles     |              |                         |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| setup and hold, func,      | no negative     | +0.036 ns,   | +0.036 ns, +0.129 ns;   | rel14, sig14 |
| shift and capture, slow    | slack           | +0.129 ns    | paths through the       |              |
| and fast, clock-gating     |                 |              | spares +5.439 ns and    |              |
| checks included            |                 |              | +0.185 ns               |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| port budgets               | as the limits   | met          | met                     | rel14, sig14 |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| core-domain skew, func     | at most 0.6 ns  | 0.382 ns     | 0.382 ns                | rel14, sig14 |
|                            |                 |              |                         | own checks   |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| hold buffers               | under 8% of     | 3.63%        | 3.63%                   | rel14, sig14 |
|                            | cell area       |              |                         | own checks   |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| scan                       | 16 chains       | 363 to 364   | 363 to 364, the flags   | rel14, sig14 |
|                            | within 5%, four |              | in chain 4; shift       | own checks   |
|                            | groups          |              | simulation passes       |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| four-state check, RTL and  | no unknown      | pass         | pass, with its case of  | rel14, sig14 |
| netlist, flags watched     | after reset     |              | a flag without reset    | own checks   |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| static IR drop, sustained  | at most 1.6% at | 0.191%       | 0.191% (2.29 mV) at     | rel14, sig14 |
| run                        | its power       |              | 38.0 mW                 |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| static IR drop, shift      | at most 1.6% at | 0.145% at    | 0.145% (1.74 mV) at     | rel14, sig14 |
| workload                   | its power       | 20.1 mW      | 20.1 mW                 |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| DRC with seal ring, fill   | clean, no       | DRC 0, LVS   | DRC 0, LVS clean        | rel14, sig14 |
| and bond pads, and LVS     | waiver          | clean        |                         |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| the kit's extra DRC rules  | clean           | 863 rules, 0 | 863 rules, 0 markers,   | extra14      |
|                            |                 | markers      | 1,196 s                 |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| the kit's antenna deck     | clean           | 0 markers    | 0 markers, 457 s        | antenna14    |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| coverage and mutants       | 90%; 26 of 30,  | 99.8%,       | 99.8%, 99.8%; 29 of 30, | rel14, sig14 |
|                            | 14 of 20        | 99.8%; 29 of | 19 of 20                |              |
|                            |                 | 30, 19 of 20 |                         |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+
| delay of a path through    | plan: 0.8 to    | \-           | 0.29 to 0.66 ns in one  | rel14, sig14 |
| spares                     | 1.2 ns          |              | cluster, 1.18 to        | own checks   |
|                            |                 |              | 1.55 ns through both    |              |
+----------------------------+-----------------+--------------+-------------------------+--------------+

Status at release
-----------------

Release 1.4 is signed off: every target above is met, and ``signoff/pending`` is empty. Open or
weak, none of them a sign-off miss:

- Seven masks are remade, not five. The six tapped nets that already reach ``Metal4`` take their
  branches there, since the router cannot keep their upper wires while it holds the branch lower.
- Two read paths cross both clusters and take up to 1.55 ns, 0.35 ns over the plan's 1.2 ns, with
  5.5 ns of slack left.
- g0202 has no spare flop left, and its clock gate is always open for the flags.
- ``TRUNC_SEEN`` follows the truncation state, as the register map asks, so truncations for want of
  room with ``DESC_MIN`` at 0 and losses ahead of the buffer (``TRIG_REFUSED``, ``LINK_ERRORS``) set
  no flag (``doc/interface.rst``).
- The bench cannot see a read in the very cycle in which ``TRUNCATING`` rises, nor the one-cycle
  outcome when the clear's write cycle is the last of a truncation (``tb/README.rst``).
- The bench patch's failures on 1.3's RTL were seen in a scratch run before its last one-line
  correction and not repeated.
- Every weakness listed for 1.3 in ``runs/release-1.3.rst`` stands.
