spares-04: cluster roots by domain
==================================

Layout S4 is the spare layout of release 1.3. It differs from S3 (``spares-03.rst``) in two ways.
The grid starts half a pitch inside the core's south-west corner, so its points lie 125 um plus a
multiple of 250 um from the core's west and south edges, and each cluster's gate hangs on the
group gate of the root whose flops are most numerous in the 250 um square around the cluster.
With every cluster on the core root, a fix of a link register on a spare flop would have changed
the root of a chain segment with no lockup latch. In S4 the clusters among the link receivers are
on the link root, and scan stitching puts their flops into the link segments of their chains::

    spare cells: 69 clusters, 0 points without a free box ()
    spare cells: clusters by root: core 57 link 12
    scan chains: 2359 items, 138 spare flops behind their clusters' gates
    scan chains: lengths 363 363 363 364 363 363 363 363 363 363 363 364 363 363 363 363, 18 lockup latches
    placed: 1449 spare cells, 22284 um2 of the cells, 0.54% of the core

The link-root clusters are g0003 to g0007 along the pin edge of the west staging pair, g0103 to
g0107 beside them, and g0206 and g0207 at the north-west corner. The count of lockup latches is that
of 1.2. The square centres of c0101, c0201, c0302, c0304 and c0305 carry an extra cluster, where the
likely units hold 76% to 96% of the cells.

The layout went to GDS with 8 threads, and a second build from a clean key of every stage gave the
same final DEF (sha256 12996cd4...). A sign-off run of slack, electrical, clocks, structure, equiv
and rtl (run spares-2) passed, again with no ``[[allow]]`` entry::

    PASS  slack        57 of 57 items passed, 42 s
    PASS  clocks       30 of 30 items passed, 72 s
    PASS  rtl          7 of 7 items passed, 75 s
    figures: period_ns=9.98 setup_slack_ns=0.036432 hold_slack_ns=0.12899
    slack setup/func/slow_1p08V_125C | 0.036432 ns (at least 0), lnk_d[2] to spare_g0001_sdfrbp_1_0/SCD

The worst setup is a scan-in path timed in func by the 9.98 ns bound from the link clock to the core
clock. It ends on the head of chain 1, a flop of the core-root cluster g0001 at the west edge, after
the pad and four hold delay cells that shift and capture need. In 1.2 the same kind of path ended
on a register file flop with +0.097 ns. The latest clock pin of the core domain is now a spare flop
(``spare_g0505_sdfrbpq_1_0``), since each spare gate drives its two flops with no buffer, and the
skew rose from S3's 0.316 ns to 0.382 ns.

=================================  =============  =============  =============
figure                             1.2 (rel12)    S3             S4
=================================  =============  =============  =============
clusters (grid, centres)           none           68 (64, 4)     69 (64, 5)
clusters on the link root          none           0              12
spare cells, area                  none           1,428, 21,961  1,449, 22,284
                                                  um2            um2
placed utilization                 56.19%         56.73%         56.74%
routed utilization                 57.23%         57.75%         57.73%
scan flops                         5,672          5,808          5,810
chain lengths, group flops         354 to 355,    363, 1,452     363 to 364,
                                   1,418                         1,452 to 1,453
four clusters within 350 um        none           90.4%          90.1%
fourth cluster, farthest point     none           532 um         531 um
setup, worst (func, slow)          +0.097 ns      +0.050 ns      +0.036 ns
functional setup, clk_core (slow)  +0.46 ns       +0.34 ns       +0.52 ns
hold, worst (fast)                 +0.115 ns      +0.117 ns      +0.129 ns
core-domain skew, func             0.360 ns       0.316 ns       0.382 ns
hold buffers                       4.20%          3.82%          3.63%
=================================  =============  =============  =============

The functional setup row is the clk_core group of the flow's own final timing at the slow corner.
The own checks passed on the final netlist (chains, scan shift simulation, four-state check, skew,
hold share, routed utilization), the views and their checks passed, the spare list among them,
and the placed design passed the floorplan check with its spare targets and the four spare cases.
DRC, LVS, power and IR drop were not run on S4.
