floorplan-30: the gap between the bank pairs kept for routes
=============================================================

Layout mbist-a left 165 tracks over capacity on 103 gcell edges after the global route's repair,
all in the 98 um gap between ``u_bank1`` and ``u_bank2``, while the flow requires no overflow before
detailed routing. The runs here are built with 4 threads at 9.072 ns from the RTL of 52cfe8a and
stop at global route. With 4 threads the unchanged floorplan gives exactly the global route of
mbist-a, which serves as the reference.

Cause
-----

The gap spans 14 gcell rows of 7.2 um, and its two 20 um halos leave 15 rows of cells in the middle.
The banks block Metal1 to Metal4 and the router takes Metal5 east to west only, so a cell
placed in the gap reaches the rest of the core only through the gap's two mouths. Global placement
filled those rows with 1,295 cells. About 1,000 of them are the compare logic of both bank groups,
and the rest are the bank read mux, write data buffers and the bank address muxes, which the placer
sees as close to both channels. Every net of these cells had to leave through a mouth.

The nets that cross the west mouth (x = 1,540.8 um) in the global route of mbist-a, by the
registers that drive them:

===================================  ===========  ===================  ====================
nets                                 crossing     with a pin in        from the west to
                                                  the gap              the east band
===================================  ===========  ===================  ====================
bank output registers (``bank_q``)   93           91                   0
compare logic of the bank groups     86           83                   2
write data (``wr_data``)             55           54                   0
write and read address, bank muxes   51           51                   0
bank read mux                        14           12                   2
clock tree                           9            9                    0
other                                21           20                   1
total                                329          320                  5
===================================  ===========  ===================  ====================

The east mouth (x = 2,332.8 um) has 274 crossing nets, 254 of them with a pin in the gap and 6 from
the west to the east band. The capacity is that of the flow's layer adjustments (80, 65, 50, 15 and
15% on Metal1 to Metal5), less the rails and the via stacks of the TopMetal1 straps. The vertical
layers only reach pins inside the gap, since no north-south route passes a bank.

=======  ===========  =========================  ===================  ===================
layer    direction    tracks a gcell             across the 14 rows   demand at the west
                                                                      mouth, mbist-a
=======  ===========  =========================  ===================  ===================
Metal1   east-west    3, 0 to 2 in cell rows     23                   43
Metal2   north-south  5, 3 under a strap         n/a                  n/a
Metal3   east-west    8 to 9                     109 to 110           117
Metal4   north-south  12, 8 under a strap        n/a                  n/a
Metal5   east-west    14 to 15                   174 to 198           181
total                                            306 to 331           341
=======  ===========  =========================  ===================  ===================

The buses that cross the column from west to east need about 6 of those 306 tracks. The overflow
came from the cells placed in the gap, so widening the gap would only have given the placer more
rows to fill.

Fix
---

``flow/macros.tcl`` places a hard placement blockage between the halos of ``u_bank1`` and
``u_bank2``, over the width of the column, from the two banks' boxes. The gap is then a routing
channel, and the cells that stood there are placed around the channel mouths. Placed utilization
reads 56.13%, against 56.09% in mbist-a. ``scripts/check_layout.py`` requires the blockage and no
cell between the pairs, and its case holds a cell there. On mbist-a's placement the check reports
1,344 cells between the pairs.

With the gap cleared, the default placement still left 1 track on 1 edge, at the north end of the
corridor between ``u_coef`` and the bank column (1,533.6, 1,569.6 um), where both macros end. That
corridor carried 80 to 90% of its north-south capacity at mid-height, against 47 to 54% for the
corridor between ``u_coef`` and the west staging pair. The corridor on the column side also carries
the routes between the two channel mouths, so the floorplan now makes it a staging gap (60 um)
wider than the one on the staging side, and ``u_coef`` moves 30 um west (853.92 to 824.16 um). The
loads then read 76 to 79% against 46 to 53%.

Results
-------

``make build/flow/9_global_route.odb`` with ``FLOW_THREADS=4``. The first route of mbist-a ended
with::

    [INFO GRT-9010] 136 gcell edges exceed the adjusted capacity by 174 tracks; all have free tracks.

and its repair with 165 tracks, listed on 103 edges in ``congestion_repaired.rpt``. Neither route of
the changed floorplan prints that line, and the final congestion report reads::

    Total          3375585        443348           13.13%             0 /  0 /  0

The maps (``scripts/congestion_picture.py``) show every edge over capacity after the repair, in
mbist-a and in the changed floorplan, which has none:

.. image:: floorplan-30-before.png
   :width: 320

.. image:: floorplan-30-after.png
   :width: 320

=======================================  =====================  =====================
figure                                   mbist-a                floorplan-30
=======================================  =====================  =====================
over capacity, first route               174 tracks             0
over capacity after repair               165 tracks, 103 edges  0
global route demand                      445,513 (13.20%)       443,348 (13.13%)
global route wire length                 4,076,496 um           4,018,622 um
tightest area                            85%, at 1325, 1555     84%, at 1555, 893
setup at global route, before repair     +0.31 ns               +0.22 ns
setup at global route, after repair      +0.31 ns               +0.36 ns
hold at global route, after repair       +0.10 ns               +0.10 ns
utilization, placed                      56.09%                 56.13%
cells between the pairs                  1,344                  0
nets across the gap's west mouth         329                    25
=======================================  =====================  =====================

Setup is the stage's own worst slack over all modes and corners at 9.072 ns. Before its repair the
worst path is the multiply-compare path from ``u_seq.ch_link[1]`` to ``u_zs.mult_product[17]``
(+0.22 ns), which the repair brings to +0.52 ns. The classes of ``runs/speed-03.rst``, timed again
on each saved global route in func at the slow corner:

========================================  ========  ============
class                                     mbist-a   floorplan-30
========================================  ========  ============
memory self-test                          +0.296    +0.604
bank reads                                +0.312    +0.364
output registers                          +0.363    +0.409
staging reads                             +0.695    +0.801
packer                                    +0.900    +0.689
multiply-compare                          +1.113    +0.516
coefficient reads                         +1.348    +1.541
bank mux and inputs                       +2.860    +2.521
========================================  ========  ============

The compare groups stay at their targets. The bank pair groups' registers sit at 1,470.3, 763.7 and
1,472.1, 1,624.9 um, in front of the two channel mouths (targets 1,487.2, 763.6 and 1,487.2,
1,625.4). The coefficient group follows ``u_coef`` to 1,022.1, 1,336.9 (target 1,032.3, 1,339.8),
and the staging groups and the controller are within 5 um of their mbist-a places.

A floorplan that passes on one placement may fail on the next netlist, so each floorplan was also
routed from other placements of the same netlist (the placer's random seed, set for these runs
only) and from the netlist of the 9.98 ns period. Tracks over capacity, first route / after repair:

=======================  ==============  ====================  ==============
placement                mbist-a         gap kept, ``u_coef``  floorplan-30
                                         in the middle
=======================  ==============  ====================  ==============
default, 9.072 ns        174 / 165       1 / 1                 0 / 0
seed 11                  not run         0 / 0                 0 / 0
seed 22                  not run         0 / 0                 0 / 1
seed 33                  not run         0 / 0                 0 / 0
seed 44                  708 / 687       1 / 1                 0 / 0
seed 55                  863 / 970       2 / 2                 0 / 0
netlist of 9.98 ns       283 / 308       0 / 0                 0 / 0
=======================  ==============  ====================  ==============

Every residual edge of the two floorplans with the gap kept is a north-south edge in the corridor
beside ``u_coef``, at 1,540 to 1,584 um, just below the north ends of ``u_coef`` and ``u_bank2``.
Other floorplans were routed from two to four placements each, and each left 1 to 5 tracks in at
least one of them: the pairs back to back with their halos touching, ``u_coef`` 60 um west, the
pairs back to back with ``u_coef`` 60 or 90 um west, a soft or hard band of one pin channel along
the column's west side, a density limit of 40% in the corridor, and the controller's target moved
off ``u_coef``.

What failed or was not checked
------------------------------

* Seed 22 left 1 track on 1 edge after the repair (1,274.4, 1,576.8 um), so the corridor beside
  ``u_coef`` remains the place where a later netlist can overflow again.
* The multiply-compare class lost 0.60 ns and the packer 0.21 ns at global route, while the worst
  path gained. Nothing past global route was run: detailed routing, the routed repairs, sign-off
  timing, DRC, power and drop are not checked on this floorplan.
* The class table comes from a timing of the saved databases, which reads mbist-a's worst path
  0.02 ns below the stage's own figure.
* The controller's target, the mean of the group targets, lies inside ``u_coef``, so its registers
  are held on the macro during global placement and legalized along its north edge. This is
  unchanged from mbist-a.
* A route without overflow writes no congestion report, so a rerun in the same folder kept the
  report of the run before. The global route stage now removes both reports before it routes.
