synth-01: output port on one core period
========================================

The first synthesis of the whole RTL missed the clock of clk_out by 3.26 ns,
on the paths from the framer's output registers to ``out_d``. The limits give
the port 8.0 ns of output delay against clk_out, and without an exception the
timer launches on the core edge at which out_clk falls, one core period before
the next rising edge of out_clk::

    Note: [FLOW-040] ... the clock of 19.96 ns is missed by 3.26 ns, at clk_out
    Note: [FLOW-046] the latest path runs from u_core.u_framer.out_d[2]$_DFFE_PP1P_/Q to out_d[2]

The interface specification has ``out_d``, ``out_frame`` and ``out_busy``
change only on the core edge at which out_clk rises, and the board sample
them on the next rising edge, one out_clk period later. The framer asserts
that the outputs hold on the other edge. The constraints now carry a setup
multicycle of two core periods from clk_core to clk_out, and a hold
multicycle of one, which keeps hold on the launching edge.

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
clk_out slack       -3.26 ns    +5.93 ns at placement (place-03)
==================  ==========  ==========

The hold check on the same edge, which the forwarded clock makes tight, is
not judged before the clock tree is built.
