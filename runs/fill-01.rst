fill-01: fill from the kit's generator and the router
=====================================================

The final GDS of B12 carried the project's own tiled fill, and the second whole sign-off run
(signoff-02) failed DRC on it alone::

    fail rule/M2Fil.c: 6521 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
    fail rule/M3Fil.c: 4330 ...   fail rule/M4Fil.c: 1227 ...
    fail rule/TM1Fil.c: 279 of '5.23. TM1Fil.c : Min. TopMetal1:filler space to TopMetal1 is 3.0 um'
    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 2 ...   fail rule/M5Fil.h: 3 ...

The tiled fill kept its distance from the top cell's own wires and vias and from the outlines of the
macros and pads, but not from the metal drawn inside the cells beside it, so its markers lay at
the pad ring's outer edge (x = 140 um) and along the core's edge (x = 362.8 um). Because it kept out
of every macro outline and pad, Metal2 stayed short globally and Metal5 over the SRAMs.

Fill
----

The tiled fill (scripts/fill_tiles.py) is removed. The final GDS is now built in four steps
(``flow/backend.mk``):

1. The finishing stage fills Metal1 to Metal5 over the core with the router's ``density_fill``
   before it writes the DEF. Its rules are ``flow/metal_fill.json``: strips 1.0 um wide, 5 or 2 um
   long along each layer's direction, 0.45 um from other metal and 0.6 um apart.
2. ``scripts/merge_gds.py`` merges cells, macros, pads, bond pads, the seal ring and the router's
   fill (streamed to datatype 22) into one GDS.
3. The kit's filler.py runs on that GDS with ``-rd no_activ``. It fills Metal1 to Metal5 wherever
   the router did not (the ring between core and pads, the pad ring, the zone of the bond pads,
   over and between the macros) and TopMetal1 and 2 everywhere, keeping its own distances to all
   drawn metal and to the router's fill.
4. The kit's filler.py runs again with ``-rd no_metal -rd no_topmetal`` on a reduced input
   (``scripts/fill_gds.py front-input``): every cell outline as Activ and GatPoly nofill, the cells'
   device shapes within 2 um of those outlines, and the seal ring. No front-end fill then lands in
   a cell, which sign-off does not allow, and the run takes 40 s. ``scripts/fill_gds.py merge``
   adds the fill cells of both runs flat in the top cell and writes the GDS without a date, so the
   same input gives the same file (checked twice on the front-end fill, and the router's DEF was
   the same on a second run).

The kit's front-end step on the whole GDS was not run here. It would put Activ and GatPoly fill
inside filler cells and between the SRAMs' own shapes, and on a die of this size it is known to run
for more than half an hour.

Both tries used the B12 final DEF with the kit's 70 um bond pad placed on each of the 77 pads,
70 um outside the pad's outer edge (``place_bondpad -offset {5.0 -70.0}`` on a copy of the DEF in
build/fill), so that the fill keeps its rules to them. Sign-off notes 876 Pad.fR markers where a bond
pad meets its I/O cell and does not count them.

Tries
-----

Each try is ``signoff run signoff/espanola_dcc.toml --only drc -D layout=build/fill/tryN --out
build/signoff/fill-N -j 4``.

fill-1 used the kit's generator alone for the metal (steps 2 to 4, without the router's fill). Every
spacing rule and every global density passed, and 23 windows of 800 um stayed under 25%, all over
the standard-cell core between x = 400 and 1600 um::

    fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: ...' at (800.00, 800.00), (1200.00, 800.00)
    fail rule/M2Fil.h: 8 ...   fail rule/M3Fil.h: 8 ...   fail rule/M4Fil.h: 3 ...
    fail rule/M5Fil.h: 2 ...

In a 200 um square of that core (1000 to 1200, 600 to 800 um) the routing draws 9.4% of Metal2
and 10.8% of Metal3, and the kit's fill added only 1.9% and 1.4%: its squares of 3.5 um and 1 um
on a fixed grid 2.5 um apart need gaps of 1.84 um or more that line up with the grid, and the routed
core seldom has them. The router's fill with the platform's rules (2 x 5 um, 1.0 um from metal)
added 3.6% and 5.5% there, and with the narrow strips of ``flow/metal_fill.json`` 15.8% and 18.3%.
The kit's DRC deck on two cut-out windows of 250 um (core, and the edge of an SRAM) found no fill
marker in that fill, only width markers where the cut crossed wires.

fill-2 used all four steps.

It passed with no marker: the main, front-end, well and density decks found nothing, the GDS
held to the database (no shape missing, no cell differing), and 876 Pad.fR markers of the bond
pads were noted and not counted. The only failing item was sign-off's own reminder that nothing
fails any more under the pending row ``espanola_dcc:drc``; that row stays until the flow's final
layout is rebuilt with this fill. The lowest 800 um windows, measured on the same GDS with a short
KLayout script on a 400 um step, were 34.2% on Metal1, 30.0% on Metal2, 33.9% on Metal3, 37.9% on
Metal4 and 47.3% on Metal5, all over the standard-cell core at x = 800 um.

Markers by rule:

==============  ===========  ======  ======
rule            signoff-02   fill-1  fill-2
==============  ===========  ======  ======
M2Fil.c         6,521        0       0
M3Fil.c         4,330        0       0
M4Fil.c         1,227        0       0
TM1Fil.c        279          0       0
TM2Fil.c        279          0       0
M2.j            1            0       0
M1Fil.h         0            2       0
M2Fil.h         2            8       0
M3Fil.h         0            8       0
M4Fil.h         0            3       0
M5Fil.h         3            2       0
total           12,642       23      0
==============  ===========  ======  ======

Global density from the kit's density deck (limits: Activ 35 to 55%, GatPoly 15% or more, Metal1 to
Metal5 35 to 60%, TopMetal1 and 2 25 to 70%):

=========  ==========  ======  ======
layer      signoff-02  fill-1  fill-2
=========  ==========  ======  ======
Activ      38.43%      37.92%  37.92%
GatPoly    21.33%      16.86%  16.86%
Metal1     37.59%      40.44%  44.35%
Metal2     28.22%      36.92%  41.48%
Metal3     44.94%      43.88%  49.70%
Metal4     47.63%      46.13%  52.72%
Metal5     42.37%      44.23%  55.65%
TopMetal1  37.82%      45.13%  45.13%
TopMetal2  32.30%      39.18%  39.18%
=========  ==========  ======  ======

The fill-1 and fill-2 figures include the bond pads, which draw Metal2 to TopMetal2 over 0.38 mm2
(4.9% of the die). Metal5 at 55.65% leaves 4.35 points below its global maximum of 60%.

Run times
---------

=================================  ==========  ===========
step                               wall time   memory
=================================  ==========  ===========
router's fill (DEF, 4 threads)     42 s        n/a
GDS merge                          16 s        n/a
kit's metal fill, fill-1           16.7 min    4.9 GB
kit's metal fill, fill-2           11.5 min    5.0 GB
kit's front-end fill               40 s        0.6 GB
fill merge                         14 to 26 s  n/a
sign-off DRC, fill-1               35 min      n/a
sign-off DRC, fill-2               30 min      n/a
=================================  ==========  ===========

The decks ran with the main and density rules; the extra rules are left out over 10,000 cells, as at
a release. Only drc was run. LVS, the router's check (which reads the fill in the DEF) and the
extraction were not run on the filled layout, and the finishing stage with ``density_fill`` was run
here in OpenROAD on the DEF, not on the routed database of the flow.
