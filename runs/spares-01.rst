spares-01: spare flops behind a gate with a tied enable
=======================================================

Layout S1 is the first layout with spare cells. The spare stage ran after global placement and
put 55 clusters on the 250 um grid, each with its 13 gates, two scan flops and one clock gate. The
gate's CLK was on a group gate of the core root, its SCE on ``scan_en`` and its GATE on a
``sg13g2_tielo``, so that the spare flops would get no clock edge in func. Scan stitching took the
gate and its two flops as one item, and the chains came out at 361 to 362 flops.

Detailed placement then stopped at the flow's constraint check::

    Warning: There are 110 unclocked register/latch pins.
      spare_c0101_sdfrbp_1_0/CLK
    Warning: There are 176 unconstrained endpoints.
      spare_c0101_sdfrbp_1_0/SCD
      u_core.u_framer.out_d[11]$_DFFE_PN1P_/SCD
    Error: detail_place.tcl, 14 constraints leave a gap: Warning: There are 110 unclocked register/latch pins. (176 in all)

The timer takes the tie cell's output as a constant, and the func and capture constraints hold
``scan_en`` at 0, so the gate's enable is a constant 0 and no clock reaches the spare flops in
those modes. Their SCD pins and the SCD pins of the 66 flops that follow them in the chains are
then unconstrained. The sign-off's constrained check would fail the same way, and no exception can
make a clock out of a closed gate.

The fix takes the gate's enable from the Q of the cluster's first flop, whose D is tied low. The
timer now sees a data signal on GATE and propagates the clock in every mode. In func the gate
opens at most once after power-up or after a shift that leaves a 1 in that flop, and that one edge
loads the 0 that closes it. In shift SCE opens the gate whatever GATE holds. The change leaves the
tie count at four ``sg13g2_tielo`` and one ``sg13g2_tiehi`` a cluster, and an ECO that takes the
flops into use moves GATE to the cluster's ``sg13g2_tiehi``, which has room for six more loads.

=================================  ============  =======================
figure                             S1            S2 (``spares-02.rst``)
=================================  ============  =======================
unclocked register pins, func      110           0
unconstrained endpoints, func      176           1 (``out_clk``, the port of a forwarded clock)
placed utilization                 not reached   56.63%
=================================  ============  =======================
