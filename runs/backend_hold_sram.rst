Hold at the SRAM inputs after routing
=====================================

Runs B4 to B8 took the full design's placed database (build/flow, placed
at 56.1% with 589,900 um2 of cells in B7 and B8) through the clock tree,
repair, routing and finishing. Setup met with room in every run, so these
runs are about hold, which the SRAM inputs need most: the macros' Liberty
asks 0.78 to 0.84 ns of hold at the slow corner.

Estimates against the routed wires (B4, B5)
-------------------------------------------

After repair on global-route estimates, hold met at both corners (+0.10 ns
at fast). On the routed wires it failed at the staging and bank inputs::

    Startpoint: u_core.u_seq.rd_addr[7]$_DFF_P_
    Endpoint: u_core.u_stage0.u_macro
       1.48 ^ u_core.u_stage0.u_macro/B_CLK
       0.78    2.21   library hold time
              -1.98   data arrival time
              -0.23   slack (VIOLATED)

The launching flop hangs below ``u_gate_core2`` and the macro below
``u_gate_core0``, whose branch is one buffer deeper above the gate. B5 had
the estimates follow the extraction rules (a layout-tool hook), which took
the last gcell overflow away but moved hold little (-0.59 ns slow, -0.24 ns
fast).

Two timers (B6, B7)
-------------------

A hold repair on the layout tool's own extraction found only 8 endpoints
under the 0.1 ns margin, and the open timer, which sign-off runs, still read
-0.58 ns on the same layout. Read from the same SPEF, the layout tool's delay
calculation gives much slower wires than the open timer (0.45 ns against
0.10 ns for the first inverter behind ``rd_addr[7]``), so its hold looks
better by up to 0.75 ns. From B7 on the routed wires are extracted by the
open extractor (flow/extract.tcl), the repair reads that SPEF, and the final
timing is taken in the open timer, one corner a session (flow/final_timing.tcl).
In B7 the port nets were plain signal nets again when the repaired design was
routed, and the router put 27 single cuts on the pad pins (Minimum Cut on
Via4), as in B2; the port nets now stay special until the finishing stage.

Repair with the gap (B8)
------------------------

The route-repair stage asks 0.75 ns more hold at the SRAM clock pins
(``set_clock_uncertainty -hold`` in that session alone), so that its repair
reaches the margin that the open timer will see. It added 1,544 hold
buffers, 2,111 in all with those of the earlier repairs (28,840 um2, 4.53%
of the cell area). The core-domain skew over the flops and SRAM clock pins
is 0.276 ns at the slow corner and 0.117 ns at the fast one, and the routed
utilization is 57.19%.

=====  ===========================  ===========  ===========  ===========  ==========
run    change                       setup slow   hold slow    hold fast    hold cells
=====  ===========================  ===========  ===========  ===========  ==========
B4     first full run               +1.28        -0.69        -0.31        not taken
B5     estimates from the rules     +1.46        -0.59        -0.24        1.11%
B6     repair on own extraction     +1.57        -0.58        -0.21        not taken
B8     open SPEF, 0.75 ns at SRAMs  +1.49        +0.19        +0.03        4.53%
=====  ===========================  ===========  ===========  ===========  ==========

B4 and B5 are the layout tool's figures, B6 and B8 the open timer's. TNS is 0
in every run.

B8 left 16 antenna nets on the rerouted wires. B9 mends them in the
route-repair stage as after the first route, which left none, with the same
timing. Both left one Metal2 short at the pin edge of
``u_stage1`` (583.1, 1791.6), where the turned staging macros' pins run
across the Metal2 direction; the same marker stands in every run at that
edge. The fast corner's hold of +0.03 ns rests on SRAM views characterized
at -55 C, so it is an estimate.
