Port nets through the pads
==========================

Runs B1 to B3 took an early placement through the back-end stages to find
what stops them before the placed database of the full design existed. The
placement was a copy of a stub netlist's detailed placement (8,657 flops,
807,194 um2 of cells, 57.2% utilization), so its timing says nothing about
the design and is left out.

Global route overflow (B1)
--------------------------

The first global route ended with 950 gcell edges short of tracks, all of
them inside the east pad cells::

    violation type: Horizontal congestion
        srcs: net:net2667 net:out_d[5]
        comment: capacity:0 usage:2 congestion:2
        bbox = (2512.8000, 842.4000) - (2520.0000, 849.6000) on Layer -

Every output port reached its pad's ``pad`` pin through a chain of buffers
and inverters (94 cells on 19 ports), which repair had added because the
pad pin drives the board's 5 pF, above its 2.1 pF Liberty limit. The router
then had to cross the pad cell, which blocks Metal1 to Metal5, twice for
each port. The clock-tree stage now takes such a chain out, joins the pad
pin to its port again and keeps every port net as a wire (dont_touch). The
floorplan stage was asked to keep these nets from the start.

Single cuts on the port pins (B2)
---------------------------------

With the chains gone the route closed globally (0 overflow, 6.2% of the
tracks used), and detailed routing left 44 markers, 43 of them on Via4::

    violation type: Minimum Cut
        srcs: net:lnk_d[16]
        bbox = (398.7850, 2692.1050) - (398.9750, 2692.2950) on Layer Via4

Each port pin lies on the Metal5 shape of its pad's pin, and the router
joined the two with a single cut onto the 3 um wide pin. The port nets are
now special nets during routing, so the routers leave them alone, and the
detailed-route stage draws a Metal5 wire along each port pin, inside the
pad pin, before the database is saved.

Antennas after detailed routing (B3)
------------------------------------

The check after detailed routing found 68 nets over the cumulative area
ratio of 200 (up to 606), although repair on the global routes had added 17
diodes. The stage now repairs them and routes again, which left none.

======  ==============================  ==========  ==========  =======
run     change                          overflow    markers     antenna
======  ==============================  ==========  ==========  =======
B1      first global route              950         not run     not run
B2      port chains removed             0           44          68
B3      port nets special, antennas     0           1           0
======  ==============================  ==========  ==========  =======

The marker left in B3 is a Metal2 spacing at the pin edge of ``u_stage1``
(583.1, 1864.1), where the turned staging macros' pins run across the
Metal2 direction. It is followed up on the full design.
