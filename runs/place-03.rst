place-03: utilization of the placed design
==========================================

With 48 descriptor entries the netlist has 5,667 flops and 550,433 um2 of
cells after the scan swap. A core sized for 56% of that area read 56.92% once
placed, because timing-driven placement and its repair add 7.1% to the cell
area (589,578 um2). The floorplan now sizes the core for the cell area after
the scan swap times 1.07.

==================  ==========  ==========
Figure              Before      After
==================  ==========  ==========
Core side           2022.24 um  2037.60 um
Die side            2748.06 um  2763.36 um
Placed utilization  56.92%      56.07%
WNS (func)          +0.32 ns    +0.30 ns
TNS (func)          0.00 ns     0.00 ns
Hold (ideal)        -0.48 ns    -0.46 ns
==================  ==========  ==========

The assertion tree of ``rst_n`` was bounded to one core period and came
within 0.01 ns of it through the repair's buffer chain; the bound is now two
core periods, far inside the minimum reset length.

Worst setup endpoints by unit:

==========================  ==========  ==========================================
Unit                        Slack (ns)  Path
==========================  ==========  ==========================================
u_evbuf                     +0.30       u_bank1 A_DOUT[29] to bank_q[93], 7.70 ns in the macro
u_pack                      +0.34       word_parity to crc_state[16], 30 levels of XOR
g_stage[0].u_stage_ctl      +1.20       staging read data register
u_zs                        +1.27       ch_link to mult_product[17]
u_framer                    +1.91       desc_read to next_word[39]
==========================  ==========  ==========================================

The bank read register sits 1.3 ns of buffers from the macro pin, since the
soft blockage over the 90 um channel keeps it out of the channel. Hold is
judged with ideal clocks only (removal checks behind the SPI reset
synchronizer), and is left to repair after the clock tree.
