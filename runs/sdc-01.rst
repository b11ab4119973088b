sdc-01: shift clocks stated at the clk_core pin
===============================================

In shift the tester drives and strobes every pin on the 10 ns test clock at ``clk_core``, with
20% of the period as its budget, while each scan group's flops run on a 40 ns clock that its
three group gates pass. The second whole run (signoff-02) read the tester budgets of
``constraints/shift.sdc`` off by the clock tree's depth::

    fail input_delay/shift: lnk_d[0], lnk_d[10], lnk_d[12] and 11 more: [-1.34, 0.6598] ns
         against the pin edge at slow_1p08V_125C (min at most 0, max at least 2)
    fail output_delay/shift: out_d[4], out_d[5], out_d[6] and 3 more: [1.34, 3.34] ns
         against the pin edge at slow_1p08V_125C (min at most 0, max at least 2)

The budgets were written against ``clk_test`` on the ``clk_core`` port, but ``clk_shift0`` to
``clk_shift3`` were generated clocks on the gates' GCLK pins. Sign-off reads a budget from the
edge of the port register's own clock at that clock's source, and the gate outputs lie 0.95 to
1.80 ns behind the pin at the slow corner (1.34 ns at ``u_gate_link1`` and ``u_gate_spi1``), so
the 2 ns budget read as 0.66 ns at the inputs and 3.34 ns at the outputs. The same file also let
``clk_test`` pass the gates, so every flop carried it beside its group clock and was timed at the
10 ns test period as well.

The group clocks are now created on the ``clk_core`` port beside ``clk_test``, with a 40 ns
period and rising edges at 0, 10, 20 and 30 ns, which are the waveforms that the ``-edges`` of the
old generated clocks gave. At the GCLK pins of each group's three gates, ``set_sense -type clock
-stop_propagation`` stops ``clk_test`` and the other three group clocks, with the reason beside
it. Every clock still reaches the gates' CLK pins, so the phase inputs are checked against each
test-clock edge. The flops then carry their group clock alone, and the tree's latency counts from
the pin, as the tester's budgets do. ``constraints/capture.sdc`` is unchanged, since all gates are
open in capture and ``clk_test`` on the pin already clocks every flop.

``signoff run signoff/espanola_dcc.toml --only sdc,slack,clocks,constrained,exceptions`` on the
layout in ``build/flow/final``, before (``build/signoff/sdc-0``) and after
(``build/signoff/sdc-1``):

================================  ========================================  ========================
item                              sdc-0                                     sdc-1
================================  ========================================  ========================
sdc input_delay/shift             fail, [-1.34, 0.66] to [-1.54, 0.46] ns   pass, at 3 corners
sdc output_delay/shift            fail, [1.34, 3.34] to [1.65, 3.65] ns     pass, at 3 corners
sdc, other 29 items               pass                                      pass
slack, shift and capture          -4.19 ns setup, -1.42 ns hold (slow)      the same, within 0.01 ps
hold/shift/slow endpoints         7 of 11930 miss                           7 of 11930 miss
clocks                            30 of 30 pass                             30 of 30 pass
constrained                       26 of 26 pass, 43,184 timed endpoints     the same
exceptions                        27, 10,688 excepted endpoints             28, 10,688
================================  ========================================  ========================

The sdc check of sdc-1 fails only on the two rows ``espanola_dcc:sdc:input_delay/shift`` and
``espanola_dcc:sdc:output_delay/shift`` in ``signoff/pending``, under which nothing fails now, so
both rows must be removed. The func output-setup misses in both runs come from the func
constraints, whose setup to ``clk_out`` no longer spans two core periods, read against the older
layout, and have no part in this change.

All three files were also read on the routed DEF with the flow's LEFs and slow Liberty. Each reads
without a warning in openroad, one mode per session. In the router's timing engine, with the three
modes read by ``read_sdc -mode`` and ``define_scene -mode`` in one session, they read and update
without a warning, and each mode keeps its own clocks. The old ``shift.sdc`` gave two warnings in
each mode there, about checks that end at pins of ``clk_shift2`` and ``clk_shift3``. Note that
openroad 26Q2 does not keep such modes apart: the second ``read_sdc -mode`` lands in the first
mode's constraints, so a three-mode session in openroad itself times a mixture of the files.
The fast-corner Liberty was not loaded in these sessions, and no layout was rebuilt.
