gating-01: the clock-gated layouts G1 and G2
============================================

G1 is the first layout of the clock-gated RTL, with every gated register still keeping its own
load enable behind its gate. G2 is the layout of commit 736c84f, in which the enables that equal
their gate's enable are gone. Both went through the main flow to GDS with 8 threads, and each power
figure is a ``--only power`` run on the sustained workload, at the typical corner (estimates).

G1 met the power goal at once: 37.505 mW against the baseline's 53.758 mW. The flops fell from 22.3
to 9.9 mW and the clock tree from 8.7 to 4.7 mW, since the 3,472 gated flops and the tree below
their 84 gates see an edge only when they load. The SRAMs and pads did not move.

G1 failed its outline. The gates, the enable logic and the new flops added 4,024 um2 to the
synthesized area, and with 557,759 um2 of cells after scan the flow's 56% rule gave a die of
2,767.20 um, 7,657,396 um2, over the 7,636,159 um2 ceiling of the locked limits::

    floorplan: 5672 flops, cells 557759 um2 after scan, macros 1738105 um2
    floorplan: core 2041.44 x 2041.20 um, die 2767.20 x 2767.20 um, utilization 56.0%

The cause was redundant logic: behind a gate that opens only when its registers load, their own
load enable selects the new value in every cycle that the clock reaches them. For the descriptor
entries, the link words and the packer's event context the gate's enable is exactly the load
condition, so their enables were taken out, and the packer's start number got a gate of its own so
that the context's gate could take the exact condition. That removed about 1,600 enable gates and
34,000 um2 of synthesized area, and G2's outline is 2,751.84 um, 7,572,624 um2, inside the
ceiling::

    floorplan: 5672 flops, cells 524632 um2 after scan, macros 1738105 um2
    floorplan: core 2026.08 x 2026.08 um, die 2751.84 x 2751.84 um, utilization 56.0%

The whole sign-off of G2 (run s1, 14.5 minutes with 10 cores) passed every check but two. The
ir check could not run, because the supply feed points of the configuration lay on the 1.1 ring,
whose north and east sides have moved in by 11.52 um::

    ERROR ir           0 of 2 items passed, 728 s
            error drop/VDD: power.sources: ['TopMetal2', 1315.0, 2426.3] lies on no wire of VDD
            error drop/VSS: power.sources: ['TopMetal2', 1430.0, 2411.3] lies on no wire of VSS

The feed points now follow the 1.2 ring (2,414.96 um for VDD, 2,399.96 um for VSS, east IO pads at
2,431 um). The record check failed on figures that the change moves by design (power, cells, wire
length, excepted endpoints), which a recorded run writes again.

========================  ===========  ===========  ===========  ===========
figure                    1.1 (rel11)  baseline     G1           G2 (s1)
========================  ===========  ===========  ===========  ===========
power, mW                 54.504       53.758       37.505       37.709
clock tree, mW            9.316        8.709        4.884        4.702
sequential, mW            22.475       22.370       9.933        10.342
combinational, mW         2.381        2.360        2.364        2.341
SRAMs, mW                 3.192        3.190        3.191        3.189
pads, mW                  17.141       17.129       17.134       17.134
clock gates               12           12           96           96
die side, um              2,763.36     2,767.20     2,767.20     2,751.84
setup, ns                 +0.139       +0.373 *     +0.069 *     +0.097
hold, ns                  +0.137       +0.117 *     +0.133 *     +0.115
core skew, ns             0.209        not taken    0.332        0.360
hold buffers              2.39%        not taken    3.44%        4.20%
routed utilization        57.01%       not taken    57.01%       57.23%
========================  ===========  ===========  ===========  ===========

The 1.1 column is the ECO layout of commit 7474ac3 rebuilt and run again for its power kinds
(54.504 mW, the same as run rel11). Figures marked * are the flow's own final timing over every
mode and corner, not sign-off's. G2's worst setup is the scan-in path from ``lnk_d[4]`` to the
SCD pin of ``u_regs.bad_count[5]``, which func timing times against the 5.6 ns link budget; its
worst functional setup is +0.987 ns, and its worst hold, +0.115 ns, is a link word's data input.
The skew and hold-buffer share rose with the gated subtrees (0.209 to 0.360 ns, 2.39% to 4.20%)
and stay inside 0.6 ns and 8%.
