spares-03: every grid point kept, to GDS
========================================

Layout S3 keeps every grid point of the 8 by 8 grid, each moved up to 375 um in each axis to the
nearest free box, and adds a cluster at the centre of the four grid squares in which the likely
units hold at least 75% of at least 500 cells. It is the first spare layout taken through the
main flow to GDS, with 8 threads, and every cluster's gate hangs on the core root::

    spare cells: 68 clusters, 0 points without a free box ()
    placed: cells 590754 um2, macros 1738105 um2, core 4105000 um2, utilization 56.73%
    placed: 1428 spare cells, 21961 um2 of the cells, 0.53% of the core
    scan chains: lengths 363 363 363 363 363 363 363 363 363 363 363 363 363 363 363 363, 18 lockup latches

The spare list of the placed DEF equals that of the final DEF, so no later stage moved a spare
cell. The tree builder left each spare gate driving its two flops with no buffer, and the
sign-off's clocks check took that as a built tree (5,839 clock pins in each mode). The ECO stage
found nothing to mend (``eco: worst setup 0.104 ns, worst hold 0.101 ns over every mode and
corner``).

A sign-off run of slack, electrical, clocks, structure and equiv (run spares-1) and one of
structure, equiv and rtl (run spares-logic) passed every check, with no ``[[allow]]`` entry for
the spares: their open outputs have no net, so the structure check finds no constant output.
The equivalence counts 5,680 registers, as in 1.2, and proves them with the 136 spare flops in the
netlist. The worst setup moved to a scan-in path that now ends on a spare flop, since the cluster
g0001 at the west edge became the head of chain 1::

    slack setup/func/slow_1p08V_125C | 0.049924 ns (at least 0), lnk_d[2] to spare_g0001_sdfrbp_1_0/SCD
    slack hold/func/fast_1p32V_m40C | 0.1169 ns (at least 0), u_core.g_link[0].u_link.history[5]$_DFF_PN0_/Q to u_core.g_link[0].u_link.word[9]$_DFF_PN0_/D

=================================  ====================  ====================
figure                             1.2 (rel12)           S3
=================================  ====================  ====================
spare clusters, cells, area        none                  68, 1,428, 21,961 um2
placed utilization                 56.19%                56.73%
routed utilization                 57.23%                57.75%
scan flops, chain lengths          5,672, 354 to 355     5,808, 363
setup, worst (func, slow)          +0.097 ns             +0.050 ns
hold, worst (fast)                 +0.115 ns             +0.117 ns
core-domain skew, func             0.360 ns              0.316 ns
hold buffers                       4.20%                 3.82%
=================================  ====================  ====================

The own checks passed on the final netlist (chains, scan shift simulation, four-state check,
skew, hold share, routed utilization), and so did the views and their checks, the spare list among
them. DRC, LVS, power and IR drop were not run. S3 was replaced by S4 (``spares-04.rst``), which
takes each cluster's root from the flops around it.
