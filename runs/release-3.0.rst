release-3.0: the memory self-test, signed off at both grades
=============================================================

Release 3.0 is commit c4663a8: release 2.1 with a memory built-in self-test of the nine SRAMs
(specification, Memory self-test), a new outline of 546 rows that the locked limits now carry, and
the layout c4 (``runs/mbist-02.rst``), signed off at 110.22 MHz and at 100.2 MHz. Its layout inputs
equal those of c568f5f, and the commits after c568f5f change only records and documents.

Runs
----

Sign-off refuses ``--record`` together with ``--release``, since a release compares its figures with
the record (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``). The figures were therefore written first by runs of their own, and the release run then
compared with them:

1. A clean clone of c568f5f with an empty ``HOME`` and ``build/``, the locked folder beside it, ran
   ``bash .ci/run`` from 11:16 to 11:31 (14.5 minutes, exit 0). Its ``make signoff`` then stopped at
   the ECO stage when the disk filled (``ODB-0172 ... No space left on device``), was started again
   in the same clone from that stage, and refused ``--record`` with ``--release``. It was stopped,
   and its build holds the final DEF and GDS of c4.
2. rec100 and rec110: ``signoff run signoff/espanola_dcc.toml --record`` and the same for
   ``espanola_dcc_110.toml`` on that build, one at a time, from 11:52 to 12:37. Both printed
   ``SIGNOFF PASS`` (29 passed; frozen, rebuilt, levels, faults and record not applicable), and
   their figures are in ``runs/signoff.csv`` (commit c4663a8). shift31 and mbist31 read the drop of
   the shift and self-test workloads on the same build.
3. rel30, the release run: a clean clone of c4663a8 with an empty ``HOME`` and ``build/`` ran
   ``.ci/run``, ``make signoff SIGNOFF_BARS=--release`` and ``make views``.

rel30 started at 12:44 on c4663a8. Every step ended with exit status 0: ``.ci/run`` to 12:56 (11.5
minutes), ``make signoff SIGNOFF_BARS=--release`` to 14:40 (the flow from synthesis, both whole
sign-offs, the shift and self-test workloads and the own checks) and ``make views`` to 14:43,
119 minutes in all. Both whole sign-offs printed ``SIGNOFF PASS`` with ``--release``, 30 checks passed
each (frozen, rebuilt, levels and faults not applicable), and the record check found all 23 figures
of each equal to those of rec100 and rec110. Every own check, every case and the views' checks
passed. At the release the mutant score counts the design's own bench alone, 28 of 30 and 19 of 20,
with ``evbuf.sv:235``, ``link_rx.sv:159`` and ``packer.sv:205`` listed as survivors; the bank
monitor's second bench, which catches the first, counts only outside a release (rec100, rec110).

rel30's final DEF and GDS have the same sha256 as those of c4, rec100, rec110, extra30, antenna30
and strict30::

    dd4a8db499e74b686bd5ccfe97b0059b71dfa42670fc7e8b0ea8c67603b01271  build/flow/final/espanola_dcc.def
    e475ec924a0e2c0c28882d3e5a920c16624d4dc096f567097ecb98d13b9bae91  build/flow/final/espanola_dcc.gds

What the release changes
------------------------

Release 3.0 adds a memory built-in self-test of the nine SRAMs (specification, Memory self-test;
interface, the MBIST registers at 0x18 to 0x1C and ``ID`` 0xDCC00004). Its first layout, mbist-a
(``runs/mbist-01.rst``), showed the misses that the second step closed (``runs/mbist-02.rst``):

- Each compare group keeps its own copy of the diagnostic's macro match and bit, loaded with the
  accepted start, so no path from the register file ends at a fail flag, and compares in registered
  slices of 16 lanes, so the compare of a bank's 64 lanes, which span its 800 um edge, takes two
  cycles. The run stays 70 N + 9 cycles.
- The controller's and groups' registers are clocked through functional clock gates that pass an
  edge only from a start to the end of a run, and the BIST write and read enables rest low between
  runs, since the macros' Liberty charges every clock edge with ``MEN`` low and ``WEN`` or ``REN``
  high. The sustained power with the test idle is back within 2% of release 2.1.
- The gap between the two bank pairs holds no cells, ``u_coef`` stands 30 um west of the centre's
  middle and the controller's registers west of ``u_coef``, so global routing leaves no edge over
  capacity (``runs/floorplan-30.rst``).
- The clock-tree stage holds the scan-group gates where placement left them and clocks the macros'
  read registers and the ``out_clk`` divider later where their paths have room, and global placement
  holds each staging read register at its output pin (``runs/paths-30.rst``). Every class of
  ``runs/speed-03.rst`` is at or above rel21.
- The plan of these changes was reviewed (``doc/design_review.rst``, the diagnostic copy and the
  test's clock gates), and the gate proof covers the new gates (81 of 92 whole).
- A second bench binds a monitor to every bank macro, which catches the mutant that survived in
  mbist-a (``evbuf.sv:235``), and the bench takes a quarter less processor time.
- ``make check-models`` reads both grades at the slow, typical and fast corners.
- The outline of the RTL freeze, 546 rows and a die of 2,789.76 um, is the locked die goal.

Excerpt of the sign-off reports
-------------------------------

rec100, the 100.2 MHz configuration::

    PASS  slack        57 of 57 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  bench        17 of 17 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 698 s
    PASS  power        5 of 5 items passed, 749 s
    PASS  gatesim      24 of 24 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 785 s
    PASS  ir           2 of 2 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 911 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1218 s
    PASS  lvs          27 of 27 items passed, 1282 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=26940 die_area_um2=7.7828e+06 core_area_um2=4.2598e+06
      cell_area_um2=7.0372e+05 wire_length_um=3.0909e+06 power_mw=38.372 period_ns=9.98
      setup_slack_ns=0.14042 hold_slack_ns=0.11367 ...
    SIGNOFF PASS espanola_dcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

rec110, the 110.22 MHz configuration::

    PASS  slack        57 of 57 items passed, 170 s
    PASS  bench        17 of 17 items passed, 273 s
    PASS  power        5 of 5 items passed, 653 s
    PASS  coverage     3 of 3 items passed, 664 s
    PASS  gatesim      24 of 24 items passed, 698 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  mutants      2 of 2 items passed, 875 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  lvs          27 of 27 items passed, 1348 s
    figures: ... power_mw=41.082 period_ns=9.072 setup_slack_ns=0.14042 hold_slack_ns=0.11367 ...
    SIGNOFF PASS espanola_dcc_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup of every mode is the ``out_clk`` port in shift and capture, +0.140 ns. In func at
110.22 MHz the worst path is a bank read, +0.479 ns. The static drop of the sustained run is 0.195%
(VDD) and 0.166% (VSS) at 100.2 MHz, and 0.207% and 0.176% at 110.22 MHz. The classes of
``runs/speed-03.rst`` at 110.22 MHz, func, slow corner (``scripts/path_classes.py`` on rec110):

==================  ========  ========  =======
class               rel21     mbist-a   3.0
==================  ========  ========  =======
bank reads          +0.479    +0.290    +0.479
output registers    +0.410    +0.322    +0.839
memory self-test    --        +0.053    +0.963
multiply-compare    +0.832    +1.135    +1.102
staging reads       +0.931    +0.688    +1.490
packer              +1.490    +0.840    +1.546
coefficient reads   +1.563    +1.365    +1.647
==================  ========  ========  =======

The workloads of the shift and the self-test::

    shift31  figures: power_mw=21.467      drop 0.144% (VDD), 0.131% (VSS)
    mbist31  figures: power_mw=80.758      drop 0.508% (VDD), 0.426% (VSS), the full pass of spi
             at 110.22 MHz, 51.07 mW in the macros (typical corner, an estimate)

Own checks
----------

``make own-checks`` on the build of c4 (commit 9cb49b2, the same layout), own-c4, passed with every
case failing as it must:

::

    CHAINS PASS
    lengths 389 to 390 (0.3% apart), 2342 shifts a chain, 125052 scan-out samples and 5 loads compared
    SCAN PASS
    XPROP PASS                          RTL, the test's gate enables and BIST enables watched
    XPROP PASS                          final netlist, spare cells included
    clock skew: clk_core at slow, 4816 sinks, ... spread 0.453 ns
    clock skew: clk_core at fast, 4816 sinks, ... spread 0.198 ns
    FIGURE hold_buffer_share_pct 3.69
    FIGURE utilization_pct 57.32         routed
    gate proof PASSED                   81 of 92 gates whole
    packer proof PASSED
    72 runs in 300 s on 8 threads
    PACKER COMPARE PASS
    mbist faults: PASSED                488 of 488 faults on each shape
    24 passed, 0 failed                 release 2.1's bench on the 3.0 RTL
    bank monitor on rtl: 6 passed, 0 failed
    bank monitor on build/flow/final/espanola_dcc.v: 6 passed, 0 failed

    mode     corner  check  slack_ns  failing  endpoint          (kit's 0.1.4 cells, 9.072 ns)
    func     slow    setup  0.4269    0        u_core.u_evbuf.bank_q[226]$_DFF_P_/D
    shift    slow    setup  0.1118    0        out_clk
    capture  slow    setup  0.1117    0        out_clk
    func     fast    hold   0.1097    0        scan_lockup_7_59/D

Each case failed as it must, among them skew 0.800 ns, hold share 23.91%, utilization 76.67%, the
gate proof without ``window`` and ``op_enable`` in the test's enables, the fault check without
March element 5, release 2.1's bench on an event-buffer row with a stuck bit (0 of 24), and the
bank monitor on the survivor's patch and on a netlist with a bank's read enable moved (0 of 6
each).

Decks on the 3.0 GDS
--------------------

The release bars leave the kit's extra DRC rules out at this size, so they ran on the GDS of c4,
the same file as the release's, with two antenna decks:

======================================================  =================  =======  =======
run                                                     rules              markers  time
======================================================  =================  =======  =======
extra30: ``signoff run ... -D decks=extra --only drc``  863 KLayout rules  0        1,910 s
antenna30: the kit's runner, ``--antenna_only``         the antenna deck   0        881 s
strict30: a stricter copy of the antenna deck           the antenna deck   0        about 830 s
======================================================  =================  =======  =======

strict30 ran the copy of the kit's ``antenna.drc`` that ``runs/release-2.0.rst`` gives. extra30
noted 876 markers inside the bond pads' and I/O cells' black boxes, where a bond pad meets its cell,
which sign-off does not count, as in every run of these rules. The three ran beside other runs, so
their times are long.

Views
-----

``make views`` in rel30 wrote the views of both grades into ``build/flow/views``, stamped with layout
dd4a8db4... and commit c4663a8: GDS, LEF, the netlist, SPEF of the slow, typical and fast corners,
the SDC of each grade and mode, and Liberty models of both grades at the three corners. Each view SDC
read alone passed at its grade's period, and the model check compared all six models with the flat
design, each passing its port checks within 50 ps and never optimistic. Its cases failed as they
must. ``doc/integration.rst`` keeps the tester's self-test sequence and its time at each grade.

Targets and results
-------------------

The README's table holds the targets of release 3.0 against these runs. The bench's time at
9.072 ns misses the 34 s target by sign-off's count when the twelve runs go side by side alone
(35.6 s in alone110b and 48.7 s in alone110), while one run at a time takes 31.5 s of processor
time, and 9.98 ns reads 31.4 s (alone100).

Status at release
-----------------

Both configurations are signed off on the release layout with the release bars (rel30), as they
were by rec100 and rec110, and ``signoff/pending`` is empty. Open or weak, none of them a sign-off miss:

- The bench at 9.072 ns is over the 34 s of release 3.0 by sign-off's count (above).
- At a release the mutant score counts the design's own bench only, 28 of 30, since the bank
  monitor that catches ``evbuf.sv:235`` reaches inside the design and stands in a second bench.
- The worst setup of all modes is the ``out_clk`` port in shift and capture, +0.140 ns and
  +0.112 ns by the kit's 0.1.4 cells, since the useful skew clocks the divider later.
- The self-test's power and drop rest on the macros' typical Liberty views, and a bank's compare
  takes two cycles.
- Carried over from release 2.1: no bench run reaching a kill or clear in an SP1 cycle, no at-speed
  scan at 110.22 MHz, the timing models' output pessimism and power at the typical corner only.
