place-04: output registers beside their pads
============================================

In place-03 the framer's output registers and the out_clk divider stood in
two clusters at the east edge of the core, at heights of 710 to 940 um and
1,370 to 1,430 um, while their pads run from 340 to 2,410 um. The register of
``out_d[15]`` was about 1,000 um from its pad, so the scan-out of chain 15
and the data of the port crossed the east band, and out_clk left from a
different height than most of the data.

After global placement each register that drives an output pad, and the
buffers and inverters between them, are moved to the east band at the pad's
height, and detailed placement legalizes them.

==========================  ==========  ==========
Figure                      place-03    place-04
==========================  ==========  ==========
out_d[15] register to pad   1,000 um    0 um
clk_out slack               +5.93 ns    +6.08 ns
WNS (func)                  +0.30 ns    +0.30 ns
Placed utilization          56.07%      56.08%
==========================  ==========  ==========

The hold race between out_d and out_clk on their shared edge is not judged
until the clock tree is built.
