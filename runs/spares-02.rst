spares-02: grid points lost to the macros
=========================================

Layout S2 has the self-closing gate enable of ``spares-01.rst`` and went through detailed
placement. A grid point whose cluster found no free box within half the pitch of it in each axis
was dropped, and a square centre took an extra cluster where the likely units held at least half of
at least 500 cells::

    spare cells: 55 clusters, 17 points without a free box (g0500, g0600, g0501, g0601, g0002, g0502, g0602, g0503, g0603, g0504, g0604, g0005, g0505, g0605, g0207, g0407, g0507)
    placed: cells 586492 um2, macros 1738105 um2, core 4105000 um2, utilization 56.63%

The 17 lost points lie in the bank column (12), the west staging pair (2) and the north staging
pair (3). The floorplan check then failed on the reach of the clusters::

    spare cells: four clusters within 350 um of 79.8% of 3183 standard-cell points, within 843 um of every one
    FAIL a standard-cell point has its fourth spare cluster 843 um away, over 600 um
    FAIL four spare clusters lie within 350 um of only 79.8% of the standard-cell points

The worst points were in the framer band, the 80 um of rows between the bank column's halo and the
east edge of the core. A centred grid puts one column of points in it (x = 2,250.92 um, moved east
into the band), so the band had one cluster every 250 um and the fourth nearest at its south end
lay 843 um away, across the bank column.

The fix lets a grid point's cluster move up to 375 um in each axis to the nearest free box, as
the flow's ``spare_move_limit``. The bank column's inner points then land in the framer band and
beside the packer along the column's west edge, and the staging pairs' points land at their pin
edges among the link receivers, so no grid point is lost. To hold the area near the plan, an extra
cluster now needs a share of 75% in the likely units, which keeps four of the eight centres. The
check samples only rows that spare cells may take, which leaves out the macro channels, and
layout S3 (``spares-03.rst``) has the result. The two coverage figures of S2 in the table come
from its clusters sampled in that way, so they differ a little from the lines above.

==============================================  ==========  ==========
figure                                          S2          S3
==============================================  ==========  ==========
clusters on grid points, at square centres      47, 8       64, 4
grid points lost                                17          0
spare area                                      17,763 um2  21,961 um2
placed utilization                              56.63%      56.73%
four clusters within 350 um, share of points    83.0%       90.4%
fourth cluster, farthest standard-cell point    839 um      532 um
==============================================  ==========  ==========
