place-01: scan hop between link and spi roots
=============================================

The first placement of the whole RTL, with 32 descriptor entries,
met every functional path but two, both scan inputs of SPI-domain flops::

    u_core.u_spi.req_read$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)  6296.50 6306.63  -10.13 (VIOLATED)
    u_core.u_spi.req_toggle$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1) 9396.59 9400.44   -3.85 (VIOLATED)

Chains ran link flops, then spi flops, then core flops, so the lockup latch
between the link and spi segments launched on clk_link into clk_spi. The
timer checks scan inputs in func too, and that pair of clocks has no bound
in the constraints, so it was timed on the two periods' common multiple.

Each chain now runs link flops, a first run of core flops, the spi flops and
the remaining core flops up to its tail, so every change of root is a
crossing with the core, which the constraints bound to one core period.

==================  ==========  ==========
Figure              place-01    place-02
==================  ==========  ==========
WNS (func)          -10.13 ns   +0.45 ns
TNS (func)          -13.98 ns   0.00 ns
Lockup latches      12          20
Utilization         56.88%      56.88%
==================  ==========  ==========
