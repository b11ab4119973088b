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
slow    +0.99 ns    +0.34 ns    0       144 ps
typ     +3.47 ns    +0.19 ns    0       89 ps
fast    +3.81 ns    +0.08 ns    0       56 ps
======  ==========  ==========  ======  ====================

It routed with no overflow and no marker left after the route repair, and
no antenna fault. It holds 1,157 hold buffers (13,989 um2, 2.26% of the
cell area of 620,020 um2), the core-domain skew is 0.205 ns at the slow
corner, and the routed utilization is 56.80%. The route repair of B12 was
run twice on the same detailed route (the second time because the routed
SPEF carried its date into the content key); the figures are the second's.

Density of B12
--------------

The kit's density deck (10.5 minutes) on the GDS of B12's first route
repair, with the metal fill in 1.5 um squares 0.6 um apart and 0.5 um from
the wires::

    Metal1     Density % = 37.59%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 28.22%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 44.94%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 42.37%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M5Fil.h', 'M2Fil.h', 'M2.j'}

The 800 um windows now pass on Metal1, Metal3 and Metal4, and every layer
but Metal2 meets its global density (Activ 38.4%, GatPoly 21.3%, Metal4
47.6%, TopMetal1 37.8%, TopMetal2 32.3%). Metal2 stays under 35% globally
and in some windows, and Metal5 in windows over the SRAMs, because the fill
keeps out of every macro outline, while the SRAMs obstruct only Metal1 to
Metal4. The next step is Metal5 fill over the SRAMs and a Metal2 fill that
reaches the macro halos and channels. The final GDS was merged again after
the second route repair and has not been through the deck.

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
