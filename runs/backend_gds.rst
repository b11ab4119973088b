Final GDS, seal ring and fill
=============================

The final GDS is merged from the finishing stage's DEF by scripts/merge_gds.py
in KLayout: the cells' own layouts (standard cells, pads, bond pad and the
three SRAMs) replace their LEF abstracts, the port pins are drawn on their
metal, the die outline goes on prBoundary so that the density rules count
over the whole die, and the kit's seal ring (its sealring.py, drawn for the
die) and the fill are added flat in the top cell. The fill is the project's
own (scripts/fill_tiles.py): squares on a die-wide grid in tiles of 250 um,
kept from the drawn shapes by the kit's filler spacings. The kit's filler.py
was not used, since it takes far longer on a die of this size.

B12 is the design after the constraints began to count the port budgets
from the clock's edge at its pin (constraints/func.sdc), run afresh from
the clock tree. Its timing in the open timer, with sign-off's scaling of the
extraction, one corner a session:

======  ==========  ==========  ======  ====================
corner  setup WNS   hold WNS    TNS     slowest clock edge
======  ==========  ==========  ======  ====================
slow    +0.99 ns    +0.27 ns    0       149 ps
typ     +3.47 ns    +0.16 ns    0       91 ps
fast    +3.81 ns    +0.06 ns    0       57 ps
======  ==========  ==========  ======  ====================

It routed with no overflow and no marker left after the route repair, and
no antenna fault. It holds 1,120 hold buffers (13,864 um2, 2.24% of the
cell area of 619,897 um2), the core-domain skew is 0.205 ns at the slow
corner, and the routed utilization is 56.80%.

Density of B10
--------------

The kit's density deck (run_drc.py --density_only, 21 minutes) on the B10
GDS, whose metal fill used 3 um squares kept 1 um from the wires::

    Metal2     Density % = 25.01%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M1Fil.h', 'M4Fil.h', 'M5Fil.h', 'M2Fil.h', 'M2.j', 'M3Fil.h'}

The global densities of the other layers passed (Activ 38.5%, GatPoly
21.4% with the poly squares laid over the Activ fill, Metal1 36.3%, Metal3
41.6%, Metal4 43.8%, Metal5 38.6%, TopMetal1 37.8%, TopMetal2 32.3%). The
MnFil.h markers are 800 um windows over the core (2 on Metal1, 13 on Metal2,
6 on Metal3, 2 on Metal4, 12 on Metal5) under the 25% that each window needs:
between the routed wires there was little room for 3 um squares. The metal
fill now uses 1.5 um squares 0.6 um apart, kept 0.5 um from the wires, and
Metal1 fill may also go into the filler cells, whose Metal1 is only the
rails that the grid draws again.
