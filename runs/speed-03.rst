speed-03: the packer's CRC loop rebuilt, timed by both revisions of the cells
=============================================================================

Release 2.0 met 110.22 MHz by +0.245 ns on the packer's CRC loop with the cell views that sign-off
reads (the platform's revision 0.1.3), and missed it by 0.232 ns with the kit's revision 0.1.4
(``runs/speed-02.rst``). This record gives the cause in the RTL, the change of release 2.1, and
the layout built from it, timed by both revisions. Every layout ran with 8 threads and the
functional constraints at ``CORE_PERIOD=9.072``.

Cause
-----

The update of release 2.0 was the bit-serial CRC-32 loop over the 64 bits of a word, and synthesis
kept its chain: the worst path from ``word_valid``, which selects the state and the word, to
``crc_state`` ran through 20 XOR and XNOR cells on the routed layout. A balanced tree over the 96
inputs of the widest bit (52 terms) needs 6 levels.

Fix
---

Each bit of the update is now one parity over a fixed 96-bit mask of the word and the selected
state. A constant function runs the serial update on each unit vector at elaboration, so the masks
cannot drift from the serial form. Registers, selects and load conditions are unchanged. Synthesized
alone with the kit's slow cells and no wires, the packer's worst path fell from 10.32 ns through 22
XOR cells to 4.50 ns through 8, its XOR and XNOR cells from 620 to 491, and its area from 75,779 to
74,683 um2. The change was reviewed (``doc/design_review.rst``, Release 2.1) and is shown equal to
2.0's packer in three ways:

================================  ===========================================================  ================
check                             what it runs                                                 result
================================  ===========================================================  ================
``make check-packer``             both packers synthesized; their netlists proved equal         4 of 4 proofs
                                  register by register, and each equal to its RTL from reset    equivalent, 4 s
``make check-packer-compare``     2.0's packer bound beside the chip's in the 12 bench runs,    501,652 bank
                                  at 9.98 and 9.072 ns and 3 seeds, every output compared in    writes, 0
                                  every core cycle                                              mismatches
locked bench                      the 12 runs of sign-off's bench at both periods               passed (sig27)
================================  ===========================================================  ================

The proof's case flips one mask bit and fails at ``crc_state[7]`` and ``[39]``. The comparison's
case gives SP1 the other parity's CRC and fails in all 24 runs, for example::

    workload_9.98_1: PACKER MISMATCH at 1280336.695 ns: wr_data is a50009b73e365ef9, release 2.0 gives a50009b754b55f97

Layout crc-a is the flow's build of commit f77d6ef, with 22,737 cells from synthesis against 22,926.
Global route left func at slow at +0.32 ns, and the routed layout read +0.410 ns.

Timing by revision 0.1.4
------------------------

``make flow-kit-timing`` times the final layout with the kit's revision 0.1.4 of the cells, beside
the pads and SRAM views that the flow reads, at 9.072 ns, one mode and corner a session. It reads
the final DEF, extracts it once and scales the capacitance as sign-off does, and fails on negative
slack. Its cases fail at a period of 7.5 ns and on a cell file of another revision. Run kit20 read
release 2.0's final layout (rel20), and run kit21 layout crc-a:

=======  ======  =====  ===============================  ===============================
mode     corner  check  kit20, 2.0                       kit21, crc-a
=======  ======  =====  ===============================  ===============================
func     slow    setup  -0.232 ``crc_state[45]``, 35     +0.293 ``out_d[0]``
                        endpoints below 0
shift    slow    setup  +0.101 ``crc_state[45]``         +0.398 ``bank_q[47]``
capture  slow    setup  +0.668 ``crc_state[45]``         +0.870 ``spi_miso``
func     slow    hold   +0.247                           +0.294
func     typ     hold   +0.143                           +0.176
func     fast    hold   +0.087                           +0.088
shift    fast    hold   +0.066                           +0.088
capture  fast    hold   +0.066                           +0.088
=======  ======  =====  ===============================  ===============================

With the same files but the platform's cells, a copy of the stage matched sign-off's 12 worst slacks
of rel20 and its func slow table at all 14,682 endpoints, so the stage sets the modes up as
sign-off does. Revision 0.1.4 also takes hold margin: on 2.0, +0.106 ns at fast by sign-off against
+0.066 ns by 0.1.4.

Worst 20 endpoints
------------------

Func setup at slow, 9.072 ns, each timer's worst 20 with the other's slack beside it
(``scripts/timer_compare.py --rst --name 0.1.4``, sign-off's ``sta.tsv`` against the stage's
``endpoints_slow.tsv``). Before, release 2.0 (rel20 and kit20):

====  ===========================================  ========  ======  ===========================================  ======  ========
rank  worst by sign-off                            sign-off  0.1.4   worst by 0.1.4                               0.1.4   sign-off
====  ===========================================  ========  ======  ===========================================  ======  ========
1     ``u_core.u_pack.crc_state[45]$_DFFE_PP_/D``  0.245     -0.232  ``u_core.u_pack.crc_state[45]$_DFFE_PP_/D``  -0.232  0.245
2     ``u_core.u_pack.crc_state[13]$_DFFE_PP_/D``  0.253     -0.224  ``u_core.u_pack.crc_state[13]$_DFFE_PP_/D``  -0.224  0.253
3     ``u_core.u_evbuf.bank_q[162]$_DFF_P_/D``     0.288     0.179   ``u_core.u_pack.crc_state[46]$_DFFE_PP_/D``  -0.140  0.342
4     ``u_core.u_evbuf.bank_q[24]$_DFF_P_/D``      0.303     0.194   ``u_core.u_pack.crc_state[14]$_DFFE_PP_/D``  -0.136  0.346
5     ``u_core.u_pack.crc_state[43]$_DFFE_PP_/D``  0.315     -0.111  ``u_core.u_pack.crc_state[38]$_DFFE_PP_/D``  -0.128  0.354
6     ``u_core.u_pack.crc_state[2]$_DFFE_PP_/D``   0.323     -0.103  ``u_core.u_pack.crc_state[6]$_DFFE_PP_/D``   -0.127  0.346
7     ``u_core.u_pack.crc_state[40]$_DFFE_PP_/D``  0.323     -0.126  ``u_core.u_pack.crc_state[40]$_DFFE_PP_/D``  -0.126  0.323
8     ``u_core.u_pack.crc_state[11]$_DFFE_PP_/D``  0.323     -0.103  ``u_core.u_pack.crc_state[8]$_DFFE_PP_/D``   -0.115  0.336
9     ``u_core.u_pack.crc_state[34]$_DFFE_PP_/D``  0.327     -0.098  ``u_core.u_pack.crc_state[43]$_DFFE_PP_/D``  -0.111  0.315
10    ``u_core.u_pack.crc_state[5]$_DFFE_PP_/D``   0.331     -0.095  ``u_core.u_pack.crc_state[50]$_DFFE_PP_/D``  -0.103  0.383
11    ``out_d[8]``                                 0.335     0.314   ``u_core.u_pack.crc_state[2]$_DFFE_PP_/D``   -0.103  0.323
12    ``u_core.u_evbuf.bank_q[22]$_DFF_P_/D``      0.335     0.227   ``u_core.u_pack.crc_state[11]$_DFFE_PP_/D``  -0.103  0.323
13    ``out_d[15]``                                0.336     0.224   ``u_core.u_pack.crc_state[34]$_DFFE_PP_/D``  -0.098  0.327
14    ``u_core.u_pack.crc_state[8]$_DFFE_PP_/D``   0.336     -0.115  ``u_core.u_pack.crc_state[5]$_DFFE_PP_/D``   -0.095  0.331
15    ``out_d[9]``                                 0.337     0.316   ``u_core.u_pack.crc_state[25]$_DFFE_PP_/D``  -0.085  0.394
16    ``u_core.u_evbuf.bank_q[83]$_DFF_P_/D``      0.339     0.212   ``u_core.u_pack.crc_state[57]$_DFFE_PP_/D``  -0.082  0.398
17    ``u_core.u_evbuf.bank_q[216]$_DFF_P_/D``     0.341     0.231   ``u_core.u_pack.crc_state[36]$_DFFE_PP_/D``  -0.077  0.376
18    ``u_core.u_pack.crc_state[46]$_DFFE_PP_/D``  0.342     -0.140  ``u_core.u_pack.crc_state[18]$_DFFE_PP_/D``  -0.063  0.423
19    ``u_core.u_evbuf.bank_q[219]$_DFF_P_/D``     0.342     0.232   ``u_core.u_pack.crc_state[41]$_DFFE_PP_/D``  -0.059  0.410
20    ``u_core.u_evbuf.bank_q[160]$_DFF_P_/D``     0.342     0.231   ``u_core.u_pack.crc_state[48]$_DFFE_PP_/D``  -0.050  0.423
====  ===========================================  ========  ======  ===========================================  ======  ========

After, layout crc-a (sig27 and kit21):

====  ========================================  ========  =====  =======================================  =====  ========
rank  worst by sign-off                         sign-off  0.1.4  worst by 0.1.4                           0.1.4  sign-off
====  ========================================  ========  =====  =======================================  =====  ========
1     ``out_d[0]``                              0.410     0.293  ``out_d[0]``                             0.293  0.410
2     ``out_d[15]``                             0.425     0.343  ``out_d[3]``                             0.319  0.431
3     ``out_d[3]``                              0.431     0.319  ``out_d[2]``                             0.321  0.433
4     ``out_d[2]``                              0.433     0.321  ``out_d[1]``                             0.325  0.442
5     ``out_d[12]``                             0.435     0.353  ``out_d[15]``                            0.343  0.425
6     ``out_d[11]``                             0.437     0.405  ``out_d[12]``                            0.353  0.435
7     ``out_d[10]``                             0.442     0.408  ``out_frame``                            0.358  0.461
8     ``out_d[1]``                              0.442     0.325  ``u_core.u_evbuf.bank_q[95]$_DFF_P_/D``  0.373  0.479
9     ``out_d[8]``                              0.457     0.419  ``out_d[14]``                            0.386  0.473
10    ``out_busy``                              0.457     0.420  ``out_d[13]``                            0.389  0.471
11    ``out_d[9]``                              0.457     0.419  ``u_core.u_evbuf.bank_q[98]$_DFF_P_/D``  0.391  0.498
12    ``out_frame``                             0.461     0.358  ``u_core.u_evbuf.bank_q[47]$_DFF_P_/D``  0.398  0.496
13    ``out_d[13]``                             0.471     0.389  ``out_d[6]``                             0.403  0.506
14    ``out_d[14]``                             0.473     0.386  ``out_d[4]``                             0.405  0.503
15    ``u_core.u_evbuf.bank_q[95]$_DFF_P_/D``   0.479     0.373  ``out_d[11]``                            0.405  0.437
16    ``u_core.u_evbuf.bank_q[141]$_DFF_P_/D``  0.495     0.415  ``out_d[5]``                             0.406  0.504
17    ``u_core.u_evbuf.bank_q[165]$_DFF_P_/D``  0.495     0.418  ``u_core.u_evbuf.bank_q[94]$_DFF_P_/D``  0.407  0.513
18    ``u_core.u_evbuf.bank_q[47]$_DFF_P_/D``   0.496     0.398  ``out_d[10]``                            0.408  0.442
19    ``u_core.u_evbuf.bank_q[98]$_DFF_P_/D``   0.498     0.391  ``u_core.u_evbuf.bank_q[91]$_DFF_P_/D``  0.412  0.517
20    ``u_core.u_evbuf.bank_q[176]$_DFF_P_/D``  0.503     0.424  ``out_d[7]``                             0.412  0.510
====  ========================================  ========  =====  =======================================  =====  ========

The CRC loop has left the list. Revision 0.1.4 now reads the output registers 0.03 to 0.12 ns
below sign-off and the bank reads about 0.1 ns below, as it did on 2.0.

Worst CRC path
--------------

The worst path into ``crc_state`` by revision 0.1.4, stage by stage: wire and cell delay in ns by
each revision, on the same pins. Before, ``word_valid`` to ``crc_state[45]`` on release 2.0 (slack
-0.232 ns by 0.1.4, +0.245 ns by sign-off); after, ``word_valid`` to ``crc_state[60]`` on crc-a
(+1.045 ns by 0.1.4, +1.495 ns by 0.1.3). Stages 2 to 9 before and 2 to 9 after are the select
network of ``word_valid``, the last stage the load mux of ``crc_state``.

=====  ============  ======  =====  =====  ===========  ======  =====  =====
stage  before: cell  fanout  0.1.4  0.1.3  after: cell  fanout  0.1.4  0.1.3
=====  ============  ======  =====  =====  ===========  ======  =====  =====
1      sdfrbpq_1     1       0.343  0.339  sdfrbpq_2    2       0.485  0.482
2      inv_2         3       0.094  0.087  inv_1        4       0.187  0.179
3      inv_4         8       0.092  0.085  buf_1        5       0.291  0.276
4      inv_2         3       0.075  0.069  inv_1        7       0.282  0.266
5      inv_1         5       0.155  0.148  nand2_1      4       0.510  0.492
6      buf_2         7       0.233  0.227  nand2_2      5       0.264  0.255
7      buf_2         8       0.216  0.209  inv_1        6       0.257  0.247
8      buf_1         8       0.313  0.298  buf_1        5       0.254  0.245
9      nand2_1       2       0.356  0.338  a22oi_1      1       0.204  0.192
10     xnor2_1       1       0.343  0.326  xnor2_1      4       0.610  0.570
11     xnor2_1       1       0.311  0.298  xnor2_1      3       0.634  0.594
12     xnor2_1       2       0.270  0.255  xnor2_1      3       0.582  0.541
13     xor2_1        1       0.271  0.259  xnor2_1      3       0.703  0.659
14     xnor2_1       1       0.195  0.187  xnor2_1      3       0.709  0.661
15     inv_2         4       0.138  0.127  xnor2_1      2       0.646  0.611
16     xnor2_1       2       0.280  0.258  xor2_1       2       0.390  0.378
17     xnor2_1       1       0.246  0.235  inv_1        1       0.121  0.115
18     inv_2         5       0.155  0.141  a21oi_1      1       0.151  0.148
19     xnor2_1       5       0.550  0.504
20     xnor2_1       1       0.320  0.307
21     inv_1         4       0.219  0.205
22     xnor2_1       5       0.617  0.569
23     xnor2_1       2       0.380  0.353
24     xnor2_1       2       0.390  0.368
25     xnor2_1       1       0.264  0.257
26     inv_1         4       0.248  0.232
27     xnor2_1       2       0.243  0.227
28     xnor2_1       1       0.215  0.206
29     xnor2_1       2       0.272  0.253
30     xor2_1        1       0.303  0.290
31     xnor2_1       2       0.216  0.211
32     a21oi_1       1       0.147  0.144
sum                          8.470  8.012                       7.280  6.911
=====  ============  ======  =====  =====  ===========  ======  =====  =====

The launch clock reached ``word_valid`` at 2.372 and 2.085 ns by 0.1.4. The XOR cells of crc-a are
slower one by one (0.58 to 0.71 ns against 0.20 to 0.62 ns), because synthesis shares partial
parities between bits, so each drives three or four loads over longer wires, and the repair leaves
them at the smallest size where the loop keeps over 1 ns. Each revision adds 0.003 to 0.048 ns a
stage, most on the loaded XNOR cells.

Path classes against rel20
--------------------------

Worst setup slack of each class in func at slow at 9.072 ns, from sign-off's timing table
(``scripts/path_classes.py``): the classes of ``runs/speed-02.rst``, and every other class whose
slack moved by more than 0.05 ns.

=============================  =========  =======  =======  ==================================================
class                          endpoints  rel20    sig27    cause of the change
                                          9.072    9.072
=============================  =========  =======  =======  ==================================================
packer's CRC and pointer loop  1,807      +0.245   +1.490   the balanced update
bank reads to their registers  256        +0.288   +0.479   the flow's repair, now led by these paths
output registers to the pins   18         +0.335   +0.410   the same
staging reads                  128        +0.771   +0.931   placement
multiply-compare               460        +1.243   +0.832   new netlist and placement, above the margin
coefficient reads              32         +1.359   +1.563   placement
framer                         197        +1.723   +1.382   new netlist and placement, above the margin
register file                  519        +1.832   +1.837
reset release (recovery)       2,496      +2.110   +3.137   reset tree
other ends in stage 3          21         +1.458   +5.380   reset tree
common mode                    106        +1.796   +2.007   placement
other ends in the event        102        +1.150   +1.080   placement
buffer
bank mux and bank inputs       308        +3.710   +1.803   new netlist and placement, above the margin
crossings' bounds              688        +2.656   +2.593   placement of the SPI request
sequencer                      623        +3.331   +2.818   placement
func-mode scan data            5,796      +6.924   +6.738
=============================  =========  =======  =======  ==================================================

Endpoints move between classes with the worst path of each. The packer's endpoints fell from 1,993
to 1,807 and the multiply-compare's rose from 229 to 460, because the worst path into the packer's
word registers now starts at the zero-suppression pipeline's outputs, where before it came from
the CRC loop's select. The link receivers' classes moved by up to 0.48 ns and keep over 3.2 ns.

Four classes lost more than 0.05 ns, each with over 0.8 ns left. Synthesis read the new packer and
mapped the whole netlist again, and the flow repairs setup only up to its 0.25 ns margin, so paths
with more room keep the drivers and places that the new placement gave them:

* The multiply-compare path ``ch_link[1]`` to ``mult_product[17]`` has the same ends as in 2.0.
  Its channel select now drives 0.115 pF from a ``nand2_1`` (1.08 ns) where 2.0 had a ``nand2_2``,
  and the adder that follows is mapped with two more stages. Arrival 9.656 ns against 9.257 ns.
* The framer path from ``desc_read`` to ``next_word[29]`` gained a 0.137 pF wire on a ``buf_1``
  (0.68 ns). Arrival 9.040 ns against 8.805 ns.
* The bank mux path from ``wr_en`` to ``u_bank2`` ``A_ADDR[3]`` drives 0.169 pF from a ``nor2b_1``
  (1.72 ns) and two more wires of 0.13 and 0.16 pF from ``inv_1`` cells, where 2.0's bank decode
  lay next to its banks. Its slack fell from 5.6 to 1.8 ns.
* The event buffer's descriptor path and the crossings' bound lost 0.07 and 0.06 ns with placement.

The cell area fell from 625,894 to 618,828 um2 (1.1%), and the sustained workload's power rose from
40.55 to 40.60 mW at 110.22 MHz (0.1%) and from 37.86 to 37.90 mW at 100.2 MHz.

Timing models against the flat design
-------------------------------------

``make check-models`` (in ``make views``) reads the 110.22 MHz slow model and its SDC in a board
netlist that holds the chip as a black box, and the views' netlist with the slow SPEF under the
same SDC, and compares the worst setup and hold slack of every port. The 5% derate applies to each
model arc whole, so the clock reconvergence credit of the clock path that the output registers and
the ``out_clk`` divider share inside the chip, up to 0.17 ns in the flat design, is lost to 0.04 ns
in the model, which is the board driver's. The check therefore compares each port on slack less its
credit, fails where that differs by more than 50 ps or the model shows more slack than the chip,
and is seen to fail on a model whose worst link setup arc is moved 0.2 ns later or earlier, one
whose ``lnk_d[5]`` hold arc is left out, and a missing model. Worst slack of each group and the
largest difference of any port on slack less credit, in ns:

========  =====  ====================  ====================  ====================
ports     check  2.0 views             crc-a views (sig27)   largest port
                 model / flat          model / flat          difference,
                                                             2.0 / crc-a
========  =====  ====================  ====================  ====================
link      setup  3.343 / 3.350         3.265 / 3.272         -0.008 / -0.007
link      hold   1.132 / 1.133         1.052 / 1.054         -0.001 / -0.002
output    setup  0.160 / 0.335         0.299 / 0.410         -0.007 / -0.007
output    hold   7.749 / 7.801         7.708 / 7.770         -0.009 / -0.010
SPI in    setup  44.029 / 44.037       43.749 / 43.756       -0.008 / -0.007
SPI in    hold   1.332 / 1.328         1.254 / 1.250         -0.007 / -0.009
SPI out   setup  40.799 / 40.799       40.606 / 40.605       +0.000 / +0.001
SPI out   hold   3.886 / 3.888         4.221 / 4.225         -0.001 / -0.004
reset     setup  13.737 / 13.739       13.697 / 13.697       -0.001 / -0.000
========  =====  ====================  ====================  ====================

The worst difference on slack itself is the output setup group: 0.175 ns on the 2.0 views and
0.111 ns on crc-a's, all of it the lost credit, so the model is pessimistic there. A first version
of the check that compared each group's worst port with its credit failed on crc-a's views, since
the model's worst output port (``out_d[11]``) is not the flat design's (``out_d[0]``) and their
credits differ, so the check compares port by port. The ``out_clk`` edge at its pin agrees within
4 ps. The models were checked at the 110.22 MHz grade and slow corner only.

Not done
--------

* No bench run reaches a kill or a clear in a cycle in which SP1 enters the CRC (0 in 72 runs of
  the comparison). The register-by-register proof covers that cycle, and no simulation does.
* Sign-off's own proof of the netlist against the RTL (``rtl``) passed but left 85 of 19,598 compare
  points to 64 random runs of 20,000 cycles: the 64 bits of ``crc_state``, which rel20 proved, and
  21 bits of the two products of the zero-suppression pipeline (20 in rel20). The flow's
  equivalence run proves the netlist equal to the RTL, and ``make check-packer`` the packer equal
  to 2.0's.
* Power is typical only, and the timing models were compared at slow for the 110.22 MHz grade only.
