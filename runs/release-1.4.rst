release-1.4: the data-loss flags, signed off as a metal-only change
====================================================================

Release 1.4 is commit 1262c39: release 1.3's sources, the patches and stage of ``eco/`` and the ECO
configuration ``signoff/espanola_dcc_eco.toml``. ``runs/eco-1.4.rst`` gives the plan, the attempts
and the change.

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
