eco-01: output port, scan-in and shift-phase timing
===================================================

The second whole run (signoff-02) met every functional check of timing but missed in shift and
capture::

    fail output_setup/shift/slow_1p08V_125C: -4.1903 ns ... out_d[12]; 20 of 20 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.4245 ns ... lnk_d[6] to ...rd_data[8]/SCD; 7 of 11930
    fail hold/capture/slow_1p08V_125C: -1.4245 ns ... lnk_d[6] to ...rd_data[8]/SCD; 4 of 11918

Each out_d path carried eight delay cells (5.0 ns at slow) that hold repair had put there against
the forwarded clock. The divider reached the out_clk pad through four weak inverters and a buf_1
shared with the framer's phase logic, so out_clk left the chip 2.5 ns after out_d at slow, and
the delay cells were the repair's answer. The scan-in pins of the chains' first flops and the group
gates' phase inputs took their data straight from the pads, ahead of the test clock through the
tree.

``flow/eco.tcl`` (``make flow-eco``) works on the routed database: it drives the out_clk pad from
the divider through a buf_8 of its own, keeps two of the delay cells next to each output pad,
puts three delay cells before each scan-in pin and two on each phase input, and reroutes the
changed nets. ``signoff run ... --only slack -D layout=FOLDER`` on the ECO's final DEF:

=====================================  ==================  ==================
item                                   signoff-02          eco-01
=====================================  ==================  ==================
output_setup/shift/slow                -4.19 ns (20)       -0.59 ns (13)
output_setup/capture/slow              -4.19 ns (20)       -0.59 ns (13)
hold/shift/slow                        -1.42 ns (7)        met
hold/capture/slow                      -1.42 ns (4)        met
output_hold/func/fast                  met                 -0.048 ns (9)
=====================================  ==================  ==================

With out_d a falling edge into 5 pF (3.1 ns in the pad) and out_clk a rising one (3.8 ns), the
functional hold of out_d against out_clk at the same edge needs about 0.8 ns of data delay at slow
and 0.55 ns at fast, while the 2 ns tester budget in shift leaves about 0.8 ns. No delay meets both
at every corner. A structural fix is still open: a stronger pad for out_clk, so that its edge
leaves earlier, or the output registers clocked from the divider's leaf. The ECO's layout has not
been through DRC, LVS and the other checks, so the final layout stays the one of signoff-02.
