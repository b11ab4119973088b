equiv-01: equivalence of the placed netlist
===========================================

The synthesized netlist proved equal to the RTL in under a minute once the
job named the reset and let an x of the RTL take any value. The placed
netlist did not::

    Verdict: NOT-EQUIVALENT (exit 1)
    why: the designs differ at u_pad_spi_miso.c2p_en in frame 2
    leaves: u_pad_scan_en.p2c: 1, u_pad_test_mode.p2c: 1, u_pad_lnk_d_1.p2c: 0, ...
    assumes: boxes, compared at their pins alone: 70

The checker takes every pad cell for a box, so ``scan_en`` held low at its
port leaves the pad's output free. With that output high the scan flops
select their scan inputs, and the shift phase selects different group gates
in the two designs, so the difference is not one of the layout. Turning the
input pads into wires in the copies that the job reads (netlist, reference
and synthesis stages) removes it.

The netlists of each stage were then checked in turn:

====================================  =================  ========
Netlist                               Verdict            Time
====================================  =================  ========
floorplan (no scan)                   equivalent         13 s
scan swap, scan inputs tied low       equivalent         9 s
global placement, scan inputs low     equivalent         9 s
stitched chains                       inconclusive       240 s
stitched, lockup latches removed      inconclusive       240 s
stitched, clock pins moved back       equivalent         12 s
====================================  =================  ========

The chains and lockup latches are not the trouble: moving each flop's clock
pin to the gate of its group is. With every gate open once ``scan_en`` is
low the move changes no function, but the search found no relation between
the registers within 14 minutes, with clock gates as enables or as cells and
with ``test_mode`` held low too.

CI therefore proves the netlist of global placement, with its scan inputs
tied low in the check's copy, which passes in 43 s. The move of the clock
pins stays unproved by the equivalence check; the layout check holds every
chained flop to the gate of its own root and group instead.
