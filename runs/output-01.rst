output-01: output port launched at the falling out_clk
======================================================

The second whole run (signoff-02, layout B12) missed the tester budget on every output in shift and
capture, and the ECO of eco-01 that shortened the delay chains then missed functional hold::

    fail output_setup/shift/slow_1p08V_125C: -4.1903 ns ... out_d[12]; 20 of 20 endpoints miss
    fail output_setup/capture/slow_1p08V_125C: -4.1903 ns ... out_d[12]; 20 of 20 endpoints miss
    eco-01: output_setup/shift/slow -0.59 ns (13), output_hold/func/fast -0.048 ns (9)

The port registers loaded on the core edge at which ``out_clk`` rose, so out_d and out_clk left
the chip from the same edge and the board's 0 ns hold needed the data to trail the clock at every
corner. A falling pad edge (3.25 ns into 5 pF at slow) against a rising one (3.40 to 3.50 ns) gave
hold repair eight delay cells (5.0 ns) on each output, which the 2 ns tester budget can't carry.
The layout had also merged the out_clk buffer into the divider's net, so the pad hung on a buf_1
shared with the framer's phase logic.

The port registers now load only while ``out_phase`` is high, on the core edge at which out_clk
falls (commit 9033aed), so the data changes half an out_clk period before the board's sampling
edge. A copy of the divider gives the framer its phase, an assertion holds it equal to the divider
while ``test_mode`` is low (commit 58405fb), and the flow keeps the out_clk buffer from buffer
removal (commit 5bdbbea). The setup multicycle went; the hold exception stays, checked against the
rising edge one core period before the launch. The design review of the change is in
``doc/design_review.rst``. The divider and the port registers are moved to their pads after global
placement, as before.

Layout C1 (flow of commit 5bdbbea, constraints of cfbaea4), ``signoff run ... --only
slack,clocks,electrical,sdc,constrained,exceptions -D layout=build/flow_c1/final``: every item
passes. The out_d, out_frame and out_busy pads are driven by their port register through at most
a buf_8 or two inverters that setup repair placed, with no delay cell. out_clk is driven by the
divider through its own buf_4.

=============================  ==================  ==================
item                           signoff-02 (B12)    C1
=============================  ==================  ==================
output_setup/func/slow         met                 +1.04 ns
output_setup/func/fast         met                 +1.18 ns
output_hold/func/slow, out_d   met                 +8.97 ns (flow)
output_hold/func/fast, out_d   met                 +9.33 ns (flow)
output_setup/shift/slow        -4.19 ns            +0.94 ns
output_setup/capture/slow      -4.19 ns            +0.94 ns
delay cells on output paths    8 an output         none
=============================  ==================  ==================

The out_d hold figures are the flow's own final timing of the clk_out group
(``logs/final_timing_*.log``), since sign-off reports the worst output hold of the mode, which is
spi_miso (+4.10 ns slow, +1.64 ns fast). The shift and capture output setup worst is spi_miso too;
the review's estimate for out_d there was about 1.4 ns.

Margins on C1, worst slack in ns over every endpoint:

=======  =======  ======  ======  ============  ===========
mode     corner   setup   hold    output setup  output hold
=======  =======  ======  ======  ============  ===========
func     slow     0.166   0.404   1.040         4.100
func     fast     2.666   0.137   1.182         1.644
shift    slow     0.187   0.404   0.939         4.264
shift    fast     3.751   0.137   4.881         1.716
capture  slow     0.818   0.404   0.939         4.264
capture  fast     3.961   0.137   4.881         1.716
=======  =======  ======  ======  ============  ===========

Not run on C1: the decks, LVS, power and the checks of the function; the clean run records them.
