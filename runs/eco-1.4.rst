eco-1.4: the data-loss flags as a metal-only change on 1.3's layout
===================================================================

Release 1.4 adds ``STATUS.TRUNC_SEEN`` and ``STATUS.DROP_SEEN`` and sets ``ID`` to 0xDCC00003
(``eco/rtl.patch``). The change is built from spare cells of release 1.3 and joined by new metal and
vias, on 1.3's final database as ``make`` rebuilds it (final DEF sha256 12996cd4e82d..., GDS
91aaceee1250..., those of run rel13). ``eco/spare_plan.py`` finds the cells and nets in 1.3's final
netlist, ``eco/metal_eco.tcl`` joins them and routes the change, and the finishing rules of 1.3 write
the GDS. Every attempt below ran on the same start database, with 8 threads.

The plan
--------

``eco/spare_plan.py`` recognizes the register file's request signals by their truth tables over the
request registers, and ranks the core-root clusters by the wire to the points that they must join
(``build/eco/layout/reports/spare_plan.txt``)::

    flag cluster g0202, status cluster g0102
    flag cluster ranking: g0202 516 um, g0302 1071 um, c0101 1075 um, c0201 1102 um
    status cluster ranking: g0102 657 um, c0101 872 um, g0002 1091 um, g0201 1871 um
    access at the flag cluster: net3389 from rebuffer3389 at (1027.7, 1024.4) um, 5 loads + 2
    clear: net4816 from rebuffer4816 at (997.9, 971.5) um, 6 loads + 2
    register file reset: net5015 from rebuffer5015 at (971.5, 990.4) um, 5 loads + 2
    spare plan: 41 pin connections, 14 spare cells

The flags sit in g0202 with the read of ``ID`` bit 0 and the read term of ``DROP_SEEN``, and g0102
gives the read of ``STATUS`` bits 4 and 5 (``doc/integration.rst``, Release 1.4, lists every cell).
Against the plan of four clusters for a fix of about 50 gates, this change of 13 spare gates, two
flops and one clock gate used the two nearest clusters of the read path. The plan's mix served it
without a missing cell: the two flags took g0202's only two flops, its two NOR and its AND-OR, and
the three read terms needed two three-input NANDs, one in each cluster, which is what put bit 4 in a
second cluster.

Attempts
--------

eco14-a1. The first route had no layer range. It changed only the 35 nets of the change, with no
marker, but six long nets took new ``Metal5`` and ``Via4`` shapes, which would have added two masks.

eco14-a2. With every net of the change held to ``Metal1`` to ``Metal3``, the router laid the six
tapped nets that already reach ``Metal4`` anew and moved five neighbours (``_07967_``, ``_10402_``,
``_17476_``, ``net9389``, ``dropped_count[27]``) to make room: 40 nets changed, ``Metal4`` among
them.

eco14-a3. Each net now keeps the range of its own wires, ``Metal1`` to ``Metal3`` for the 29 that
lie there and ``Metal1`` to ``Metal4`` for the six that reach ``Metal4``. The stage's variable for
that range overwrote the flow's design name, so the DEF was written as ``final/2.def``. The
variable was renamed.

eco14-a4. The change routed with 5 markers in the first pass and none after it, and no antenna
fault. 35 nets changed, exactly the change's. The frozen check passed on every kept item, but its
``nets_rerouted`` read 36 against a first bound of 35::

    fail nets_rerouted: 36 (at most 35)

The check counts the metal fill as one net of its own, and the stage takes 251 fill shapes out
beside the new wires. The bound was set to 36 with that reason in the configuration, and the
frozen table gained ``layers`` for ``Via4`` up to ``TopMetal2``, which the check now holds
unchanged. A partial sign-off of this layout (equiv, rtl, structure, crossings, frozen, placement,
macros, grid, routing, antenna, parasitics, timing) passed every check but the goals, and drc and
lvs passed in a run of their own (eco_decks: 591 rules, 0 markers, LVS clean).

The change
----------

=====================================  ==========  ===========================================
item                                   eco14-a4    source
=====================================  ==========  ===========================================
spare cells used                       14          13 gates, flops and clock gate, one tie-high
pin connections                        41          ``spare_edits.tsv``
nets of 1.3 routed anew                11          3 read-data inputs, 8 spare nets
nets of 1.3 with a new branch          13          ``metal_eco_nets.tsv``
new nets                               11
nets with changed wires                35          the frozen check counts 36 with the fill
fill shapes taken out                  251         of 932,705, ``metal_eco_fill.tsv``
cells added, removed, moved, resized   0           frozen check
=====================================  ==========  ===========================================

The wires of the nets that the change joins (``eco/new_paths.py``) grew from 2,106 um to 4,132 um.
The longest new net is the read term of bit 5 from g0202 to g0102 (288 um).

New paths against the plan
--------------------------

``eco/new_paths.tcl`` times every path through a used spare on the final layout, one corner a
session, and ``eco/new_paths.py`` takes the delay from the last cell of 1.3 ahead of the spares to the
first pin of 1.3 after them. The plan gave 0.8 ns for a fix at the nearest cluster and 1.2 ns at the
farthest corner of a grid square, at the slow corner:

===============================================================  =============  ===========
path, from the last cell of 1.3 to the endpoint (clusters)       spare delay    setup slack
===============================================================  =============  ===========
``STATUS`` decode to ``spi_rdata[5]`` (g0202 then g0102)         1.546 ns       +5.573 ns
access to ``spi_rdata[5]`` (g0202 then g0102)                    1.328 ns       +6.338 ns
``drop_seen`` to ``spi_rdata[5]`` (g0202 then g0102)             1.182 ns       +7.437 ns
``STATUS`` decode to ``spi_rdata[4]`` (g0102)                    0.664 ns       +6.461 ns
access to ``spi_rdata[4]`` (g0102)                               0.520 ns       +6.509 ns
``ID`` decode to ``spi_rdata[0]`` (g0202)                        0.449 ns       +6.927 ns
old next state of bit 4 to ``spi_rdata[4]`` (g0102)              0.402 ns       +5.906 ns
``truncating`` to ``trunc_seen`` (g0202)                         0.366 ns       +8.261 ns
old next state of bit 5 to ``spi_rdata[5]`` (g0102)              0.346 ns       +6.042 ns
old next state of bit 0 to ``spi_rdata[0]`` (g0202)              0.314 ns       +6.470 ns
``ev_dropped`` to ``drop_seen`` (g0202)                          0.289 ns       +8.434 ns
clear to the flags (g0202)                                       0.160 ns       +6.594 ns
===============================================================  =============  ===========

All at the slow corner, func, from ``build/eco/layout/reports/new_paths/new_paths.tsv``. The worst
setup slack of any path through the spares is +5.439 ns (``req_addr[5]`` to ``spi_rdata[0]``), and
the worst hold +0.185 ns at the fast corner, on the ``trunc_seen`` flop's own loop through the
``a21oi``.

The paths that stay in one cluster took 0.29 to 0.66 ns, under the plan's 0.8 ns for the nearest
cluster, since the clusters lie 85 to 165 um from the register file's read path. The three through
both clusters took 1.18 to 1.55 ns, up to 0.35 ns over the plan's 1.2 ns, because bit 5's read term
crosses from g0202 to g0102 (288 um) and the ``STATUS`` decode first runs 130 um to g0202. Every path
has at least 5.4 ns of setup slack, so no buffer was needed.

Masks
-----

``scripts/mask_list.py`` compares the 1.3 and 1.4 GDS flat, layer by layer, and fails on any base
layer or on any metal layer that carries no new wire or via (``make eco-masks``)::

    mask_list: Metal1 (8) differs, 54 shapes only before, 52 only after, XOR 29.346825 um2
    mask_list: Metal2 (10) differs, 158 shapes only before, 210 only after, XOR 164.022850 um2
    mask_list: Via1 (19) differs, 16 shapes only before, 27 only after, XOR 1.444000 um2
    mask_list: Via2 (29) differs, 38 shapes only before, 81 only after, XOR 4.295900 um2
    mask_list: Metal3 (30) differs, 225 shapes only before, 186 only after, XOR 833.948700 um2
    mask_list: Via3 (49) differs, 0 shapes only before, 13 only after, XOR 0.469300 um2
    mask_list: Metal4 (50) differs, 51 shapes only before, 21 only after, XOR 236.283000 um2
    mask list: Metal1 Metal2 Via1 Via2 Metal3 Via3 Metal4

Seven masks are remade. Every base layer, the front-end fill, ``Via4``, ``Metal5`` and the top
metals and their fill are the same as in 1.3. ``make eco-masks-case`` moves one ``Activ`` shape of a
decap cell by 10 nm and sees the comparison fail on it.

Sign-off of the working build
-----------------------------

Run sig14 is ``make signoff-eco SIGNOFF_RECORD=--record`` on the working build of commit ce62fc3,
which renewed the configuration's rows in ``runs/signoff.csv`` (commit 1262c39)::

    SIGNOFF PASS espanola_dcc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    pass nets_rerouted: 36 (at most 36)
    pass layer/Metal5: 0 changes

The shift workload's drop and every own check passed. The command's mutant draw took no mutant
in the flags' logic (29 of 30 and 19 of 20, the two survivors of 1.3), so the mutants of
``tests/cases/flag_mutants.py`` were planted by hand, each in its own copy of the patched RTL, and
run against the patched bench (``make eco-mutants``). All nine fail it::

    bits_swapped caught: fail run/test=workload: ... TRUNC_SEEN low after out_busy was high at 1410.012 us
    clear_inverted caught: fail run/test=workload: ... TRUNC_SEEN low after out_busy was high at 1410.012 us
    drop_clear_stuck caught: fail run/test=workload: ... after a clear that followed CORE_RST: DROP_SEEN is 1, expected 0
    drop_set_inverted caught: fail run/test=workload: ... a data-loss flag set after rst_n
    drop_set_stuck caught: fail run/test=workload: ... DROP_SEEN low after DROPPED read other than 0 since the last
    id_bit caught: fail run/test=workload: ... ID reads dcc00002
    trunc_clear_stuck caught: fail run/test=workload: ... after a clear at idle: TRUNC_SEEN is 1, expected 0
    trunc_set_inverted caught: fail run/test=workload: ... a data-loss flag set after rst_n
    trunc_set_stuck caught: fail run/test=workload: ... TRUNC_SEEN low after out_busy was high at 1410.012 us

The bench patch was also run on 1.3's RTL in a scratch copy, before its last one-line correction of
the ``spi`` run: every one of the 12 runs failed, on ``ID`` and, in ``workload``, ``clear``,
``resets``, ``reset_min``, ``full``, ``truncation`` and ``spi``, on the flags. That run was not
repeated with the final patch.

Spares left near the register file
----------------------------------

g0202 keeps its second inverter, ``o21ai``, ``xor2``, ``mux2``, ``buf_2`` and ``buf_4`` and has no
flop left, and its clock gate is now always open. g0102 keeps every cell but its ``nand3`` and two
``nand2``, with both flops and its gate. The clusters c0101, g0002, c0201 and g0203 are untouched
and lie within about 270 um of the register file, so a further fix of the size that the
specification plans (four clusters) still finds its cells there. The views' spare list marks the
14 used cells with their use.

Not done
--------

The six tapped nets that reach ``Metal4`` get their branches joined there, which is what puts
``Metal4`` and ``Via3`` on the mask list. Holding them to lower layers would need the router to keep
old upper wires while it routes new ones below, which it does not (eco14-a2).
