signoff-02: second whole sign-off run
=====================================

The second whole run read the layout B12 (``runs/runs.rst``), which the flow built with the
pin-timed constraints of 51b27c6, and the RTL, bench and configuration of commit 1b9c550 (pad
sources for the grid, ``[[inserted]]`` for scan, the shift run's test-mode checks). It ended
SIGNOFF FAIL with 26 checks passed (drc, slack and sdc failed). Against signoff-01 it closed equiv, rtl, grid, ir,
and mutants, wrote runs/signoff.csv, and the func mode still meets setup and hold at every corner.

Figures of the run::

    power_mw=53.7 (sustained 200 kHz run)  ir drop VDD 0.28 %, VSS 0.27 %
    setup_slack_ns=-4.19  hold_slack_ns=-1.42  (both in shift or capture)
    mutants 86.7 % of 30, 90 % of 20 in control; lines and branches 99.8 %

Its shift-workload variant (``-D power_mode=shift -D power_run=test=shift -D power_from=shift_start_ns
-D power_to=shift_end_ns --only grid,power,ir``) gave 19.7 mW over the 18 us of shifting and a static
drop of 0.146% (1.75 mV). IOVDD and IOVSS feed no logic cell and are not analysed.

The misses stand in ``signoff/pending``:

- slack: out_d output setup in shift and capture (-4.19 ns) and the scan-in hold (-1.42 ns), taken
  up in ``runs/eco-01.rst``.
- sdc: the tester budgets in shift read 1.3 to 1.5 ns off against the pin edge, because the
  capture and launch registers run on the staggered shift clocks while the budgets are written
  against clk_test.
- drc: 12,642 markers, all of the metal fill: ``M2Fil.c`` 6,521, ``M3Fil.c`` 4,330,
  ``M4Fil.c`` 1,227, ``TM1Fil.c`` and ``TM2Fil.c`` 279 each (fill closer than 0.42 um, or 3.0 um on the
  top metals, to wires and the pad ring), the global Metal2 density ``M2.j`` under 35%, and five
  800 um windows under 25% on Metal2 and Metal5. LVS passed on the same GDS.

The decks ran with the main and density rules; the extra rules are left out over 10,000 cells, as
at a release.
