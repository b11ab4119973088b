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

Not checked
-----------

The timing models were compared at 110.22 MHz and the slow corner only. Power is computed at the
typical corner only. The weaknesses that ``runs/speed-03.rst`` lists stand: no bench run reaches a
kill or a clear in an SP1 cycle, which only the proof covers, and sign-off's ``rtl`` check leaves
the 64 bits of ``crc_state`` to random cycles, which the flow's equivalence run proves.
