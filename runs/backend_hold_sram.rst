Hold at the SRAM inputs after routing
=====================================

Runs B4 to B11 took the full design's placed database (build/flow) through
the clock tree, repair, routing and finishing. Setup met with room in every
run, so these runs are about hold, which the SRAM inputs need most: the
macros' Liberty asks 0.78 to 0.84 ns of hold at the slow corner.

Figures on the wrong parasitics (B4 to B6)
------------------------------------------

After repair on global-route estimates, hold met at both corners (+0.10 ns
at fast). The finishing stage then reported misses at the staging and bank
inputs (-0.69 ns slow, -0.31 ns fast in B4), and a session of the open timer
on the final DEF agreed (-0.58 ns in B6)::

    Startpoint: u_core.u_seq.rd_addr[7]$_DFF_P_
    Endpoint: u_core.u_stage0.u_macro
       0.10    1.66 v rebuffer3053/Y (sg13g2_inv_1)
       1.48 ^ u_core.u_stage0.u_macro/B_CLK
       0.78    2.21   library hold time
              -0.23   slack (VIOLATED)

Both readings timed the design without its wires. The layout tool hands an
extraction to its timer only with ``-for_timing`` or through a SPEF file,
and the open timer only through ``read_spef``; neither session did that.
Read with the extracted wires, the same inverter takes 0.45 ns and the path
meets hold with 0.68 ns to spare.

Padding on that reading (B7 to B10)
-----------------------------------

Taking the gap between the layout tool's annotated hold and the unannotated
open timer for a difference between the timers, B8 to B10 asked 0.75 ns more
hold at the SRAM clock pins in the route-repair stage. The repair added
about 1,500 hold buffers (4.5% of the cell area in B10), which read
correctly gave +0.34 ns of hold at the slow corner and +0.11 ns at the fast
one, far more than the margin asks. B7 also
routed the port nets in the repair stage, which put 27 single cuts on the
pad pins again, and B8 left 16 antenna nets on the rerouted wires; the port
nets now stay special until finishing, and the route-repair stage mends
antennas as the first route does.

Correct reading (B11)
---------------------

The final timing now extracts with the open extractor, writes the SPEF,
scales its capacitance as sign-off does (1.12 at the slow corner, 0.88 at
the fast one) and reads it back, one corner a session. The route-repair stage
reads the same extraction through a SPEF file, and the SRAM padding is gone.
Its repair found 22 endpoints under the 0.1 ns margin and added 416 hold
buffers, and the design holds 1,058 in all (11,828 um2, 1.93% of the cell
area, against 4.55% in B10). The worst hold paths now end at SPI and link
registers rather than at SRAM inputs, and setup did not move.

=====  ====================================  ==========  ==========  ==========  ==========
run    change                                setup slow  hold slow   hold fast   hold cells
=====  ====================================  ==========  ==========  ==========  ==========
B4     first full run, no wires in timing    +1.28       -0.69       -0.31       not taken
B5     estimates from the rules              +1.46       -0.59       -0.24       1.11%
B10    0.75 ns at the SRAMs, wires read      +0.72       +0.34       +0.11       4.55%
B11    padding removed                       +0.72       +0.34       +0.11       1.93%
=====  ====================================  ==========  ==========  ==========  ==========

TNS is 0 in every run. The fast corner's hold rests on SRAM views
characterized at -55 C, so it is an estimate. The via resistances that
sign-off sets on the database before its extraction are not set here.
