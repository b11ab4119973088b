Clock tree, skew and test-mode offsets
======================================

Runs B10 to B12 are the back end on the placement of the full design that
build/flow held last (589,900 um2 of cells placed at 56.1% in a 2,037.6 um
core). The figures below are B12's, from the open timer and extractor on
the final DEF, one corner a session, with the extraction scaled as sign-off
scales it.

Tree
----

The tree is built once from the ``clk_core`` pad. The tree builder follows
the test-mode inputs of ``u_mux_link`` and ``u_mux_spi``, so the core, link
and SPI subtrees below the twelve group gates form one tree of 5,704 sinks
with leaves of eight at most. The SRAM clock pins hang on the register tree
(at the slow corner they arrive between 1.81 and 1.96 ns, within the
1.76 to 1.96 ns of the flops). The skew bound given to the builder is
0.3 ns, which it reports it cannot keep while leaving room for routing
(CTS-0911), and which it exceeds by its own count::

    [WARNING CTS-0912] The tree of clk_core has a skew of 707.4 ps, and routing may add 166.3 ps. That passes -max_skew.

Its count includes the group gates, which sit up to 1.6 ns before the last
register. Over the registers and SRAM clock pins the routed tree is much
tighter:

===========================================  ========  ========  ========
figure                                       slow      typical   fast
===========================================  ========  ========  ========
core-domain skew, flops and SRAM clock pins  0.205 ns  0.115 ns  0.091 ns
slowest clock-pin edge                       149 ps    91 ps     57 ps
===========================================  ========  ========  ========

The lockup latches are left out of the skew, because their arrival is that
of the falling edge (2.34 to 2.41 ns at the slow corner against 1.76 to
1.96 ns for the rising edge at the flops and SRAMs), and they carry scan
data alone.

Test-mode offset between the roots
----------------------------------

Because the link subtree hangs below the same tree as the core subtree when
``clk_core`` drives the link mux, the two are balanced in shift and capture,
and the 0.8 ns offset that the plan expected from the route to the
north-west mux does not appear. The port registers lie within 300 ps of
their clock's mean arrival in every mode (``make flow-offsets``, at most
0.093 ns), so no ``[[timing.offset]]`` list is proposed:

=======  ======  ========================  ========================
mode     corner  lnk_d registers, largest  out_d registers, largest
=======  ======  ========================  ========================
func     slow    0.068 ns (clk_link)       0.091 ns (clk_core)
capture  slow    0.075 ns (clk_test)       0.093 ns (clk_test)
shift    slow    0.089 ns (clk_shift0..3)  0.080 ns (clk_shift0..3)
capture  fast    0.035 ns                  0.031 ns
=======  ======  ========================  ========================

Not checked here: the offsets with sign-off's own corners of RC (max at
slow, min at fast) and its derates on the clock pins, which a whole sign-off
run measures.
