hold-01: repair in every mode
=============================

signoff-02 (layout B12) missed hold in the test modes at the first flop of a scan chain::

    fail hold/shift/slow_1p08V_125C: -1.4245 ns ... lnk_d[6] to ...rd_data[8]/SCD; 7 of 11930
    fail hold/shift/fast_1p32V_m40C: -0.66 ns, 10 endpoints
    fail hold/capture/slow_1p08V_125C: -1.4245 ns ... lnk_d[6] to ...rd_data[8]/SCD; 4 of 11918

The flow repaired setup and hold against the func constraints alone, where ``scan_en`` is held
low and the scan-in pins lead nowhere. In shift and capture the scan-in and phase pins reach their
first flops and the group gates' enables straight from the pads, ahead of the test clock through
its tree. eco-01 answered with delay cells placed by hand.

From the clock tree on, every repair stage reads ``func.sdc``, ``shift.sdc`` and ``capture.sdc``
as three modes of the router's timing engine, each at the slow and the fast corner, and repairs
the six scenes together: after the tree, on global-route parasitics, and on the routed wires as
the open extractor reads them (commit 5bdbbea). The ECO is a stage of the flow between route
repair and finishing. It extracts the repaired route again, times the six scenes and mends only
what still misses.

Layout C1 (commit 5bdbbea), the flow's report of each stage, worst slack in ns:

=========================  =========  =========  ==========  ==========  ============  ============
stage                      func slow  func fast  shift slow  shift fast  capture slow  capture fast
=========================  =========  =========  ==========  ==========  ============  ============
after the tree, hold       -1.79      -0.83      -1.65       -0.77       -1.65         -0.77
after repair, hold         0.25       0.10       0.25        0.10        0.25          0.10
routed, hold               0.23       0.07       0.23        0.07        0.23          0.07
=========================  =========  =========  ==========  ==========  ============  ============

The ECO stage read worst setup +0.190 ns and worst hold +0.132 ns over every mode and corner on
its own extraction and added no cell, so routing left nothing to mend. Sign-off on C1 (run
``c1-timing2``): hold +0.404 ns slow and +0.137 ns fast in every mode, setup +0.166 ns (func slow),
with the margins of ``output-01.rst``. Hold buffers are 2.41% of the cell area (1,361 buffers),
core skew 0.221 ns at slow, routed utilization 56.87% (``make flow-final-check``).
