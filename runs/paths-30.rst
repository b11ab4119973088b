paths-30: the five classes that the first layout of release 3.0 lost, path by path
==================================================================================

Layout mbist-a (``runs/mbist-01.rst``) lost more than 0.05 ns against rel21 in five classes of
``runs/speed-03.rst`` at 110.22 MHz, func mode, slow corner. This record sets the worst path of each
class in mbist-a beside the path between the same ends in rel21, stage by stage, gives the cause of
each loss with its figures, and tests four fixes on layouts built from mbist-a's databases.

===================  ========  ========  ======
class                rel21     mbist-a   lost
===================  ========  ========  ======
packer               +1.490    +0.840    0.650
staging reads        +0.931    +0.688    0.243
coefficient reads    +1.563    +1.365    0.198
bank reads           +0.479    +0.290    0.189
output registers     +0.410    +0.322    0.088
===================  ========  ========  ======

Method
------

``scripts/path_stages.py`` reads two sign-off output folders of the 110.22 MHz configuration: the
netlist and DEF of ``layout/``, the slow SPEF and sign-off's timing table of func at the slow
corner, from which ``scripts/path_classes.py`` picks each class's worst endpoint. It times each path
in OpenSTA, from the netlist, with the timer set up as sign-off sets it: the slow Liberty files of
``flow/liberty.tcl`` (the platform's cells, the kit's pads and SRAMs, whose 1024x64 file equals
sign-off's corrected copy), ``constraints/func.sdc`` at ``CORE_PERIOD=9.072``, propagated clocks,
on-chip variation, recovery and gating checks, and the SPEF.

For each class the script reports the later layout's worst path, the path between the same ends in
the reference, and the reference's worst path into that endpoint and in that class where they
differ. Each path is split into the clock from the root to its first clock gate (the scan group's)
and on to the register, the reconvergence credit, the cell, repeater and wire delays, the setup, and
the distances between the placed pins, with each stage's cell, fanout and position under
``--verbose``. The script stops with an error on a missing file, endpoint or path, and when a slack
differs from sign-off's by more than 2 ps. It was seen to stop on each: a missing folder, the
self-test's class (no such endpoint in rel21), an unknown endpoint, and a period of 9.98 ns
(``out_d[0] reads 1.1758 ns here and 0.3222 ns by sign-off``). Every path here that sign-off also
reports agrees with it within 1 ps. Times are in ns and places in um from the die's origin. The
comparison for the final layout of release 3.0 is the same command on its sign-off folder::

    python3 scripts/path_stages.py REL21_SIGNOFF build/signoff/espanola_dcc_110 --names rel21,final

Here ``REL21_SIGNOFF`` is the sign-off folder of rel21's 110.22 MHz configuration, the release run
of c1f1577. The comparison takes about 15 s on two threads.

Clock tree
----------

The clock tree is the main cause, and it is common to all five classes. Detailed placement leaves
the four core group gates (``u_gate_core0..3``) together, within 20 um of (870, 1195) in mbist-a
and within 60 um of (905, 1200) in rel21, where the clock trunk from the ``clk_core`` pad ends.
The clock tree stage then moves them towards their sinks, and in mbist-a it moves them much
further:

=========  =============  =============  =============  ==============
gate       rel21 placed   rel21, after   mbist-a,       nohold, after
                          the tree       after the      the tree
                                         tree
=========  =============  =============  =============  ==============
core0      901, 1217      1093, 1043     1513, 722      1476, 741
core1      898, 1259      1019, 1244     1659, 1168     1644, 1172
core2      905, 1168      905, 1168      1454, 1607     1513, 1580
core3      914, 1157      1302, 1625     1417, 1958     1492, 1833
=========  =============  =============  =============  ==============

The clock from the ``clk_core`` port to the gates then takes 1.00 to 1.05 ns in mbist-a against 0.70
to 0.72 ns in rel21 (late, at sign-off), and the tree builder reported latencies of 2.16 to 2.76 ns
against 1.71 to 2.44 ns. Run nohold, the same netlist and outline without the held test registers,
moved the gates in the same way and reported 2.07 to 2.66 ns, so the held registers are not the
cause. The reason the builder moves the gates further in 3.0 was not found.

A uniform delay would cancel on a path, but launch and capture hang below different gates, and the
macros sit where their RTL puts them (banks and ``u_stage3`` on group 3, ``u_coef`` and ``u_stage2``
on 2, ``u_stage1`` on 1, ``u_stage0`` on 0) while their read registers are banded by placement.
With the gates moved away, each macro's clock pin became a far sink of its group's tree. In rel21
most macro clocks arrived 0.10 to 0.23 ns ahead of their read registers, in mbist-a none does by
more than 0.11 ns. Macro clock less the mean of its read registers' clocks, late, at sign-off, with
the count of read registers on the macro's own gate:

=========  ===================  ===================  ===================
macro      rel21                mbist-a              paths-a (below)
=========  ===================  ===================  ===================
u_coef     -0.232 (26 of 32)    +0.023 (0 of 32)     +0.023 (0 of 32)
u_stage0   +0.089 (0 of 32)     -0.109 (0 of 32)     +0.022 (0 of 32)
u_stage1   -0.010 (0 of 32)     +0.124 (0 of 32)     -0.011 (0 of 32)
u_stage2   +0.023 (0 of 32)     +0.061 (0 of 32)     +0.028 (0 of 32)
u_stage3   -0.108 (32 of 32)    -0.053 (32 of 32)    -0.007 (32 of 32)
u_bank0    -0.115 (0 of 64)     +0.027 (0 of 64)     -0.068 (0 of 64)
u_bank1    -0.140 (0 of 64)     +0.032 (0 of 64)     -0.052 (0 of 64)
u_bank2    -0.098 (0 of 64)     +0.003 (0 of 64)     -0.008 (0 of 64)
u_bank3    -0.204 (64 of 64)    -0.020 (0 of 64)     -0.003 (0 of 64)
=========  ===================  ===================  ===================

A read register on its macro's gate shares more of the clock path, so the reconvergence credit
covers more of it. In rel21 those registers were clearly better, and in mbist-a no bank or
coefficient read register shares its macro's gate (the coefficient registers moved from group 2 to
group 1 and the ``u_bank3`` registers from group 3 to group 2, as the band boundaries moved north):

===================  =========================  =========================
read registers       rel21, own gate            rel21, another gate
                     (worst / mean)             (worst / mean)
===================  =========================  =========================
banks                64: +0.544 / +0.763        192: +0.479 / +0.637
coefficients         26: +1.876 / +1.920        6: +1.563 / +1.673
staging              32: +1.518 / +1.544        96: +0.931 / +1.250
===================  =========================  =========================

The other candidates were measured as well and move these paths little:

* The larger core (546 rows against 536) moved the bank column 38 um east and the staging macros
  38 um north. The worst bank read's route grew from 1,170 to 1,203 um, 0.017 ns of wire delay.
* The held test registers do not move the functional logic. Detailed placement of nohold shows the
  same drift as mbist-a against rel21 (register centres of the packer 1337, 1330 to 1353, 1525 and
  1345, 1512, of ``u_cm`` 1560, 2065 to 1945, 2082 and 1967, 2084, of ``u_stage1``'s read
  registers 763, 1783 to 1010, 1820 and 979, 1827). Only ``cycles_max`` lies 91 um further south
  with the hold.
* ``bank_q`` feeding the compare adds an XNOR on each register's output (the net of
  ``bank_q[154]`` grew from 12 to 146 um), which the bank read into the register does not see. The
  macro output's load grew from 0.016 to 0.022 pF, 0.019 ns.
* The congested gap between the bank pairs holds the worst bank read's register in both layouts,
  and the route into it round the macro is 3% longer, as above.

Packer
------

``u_evbuf.occupancy[4]`` to ``u_pack.cycles_max[4]``, through the admission result, the packer's
event end and the longest-event compare:

========================================  =========  =========
stage                                     rel21      mbist-a
========================================  =========  =========
launch clock, root to group gate          0.700      0.996
launch clock, group gate to register      1.363      1.486
clock to output                           0.493      0.404
logic cells (count, ns)                   33, 6.655  32, 6.520
repeaters (count, ns)                     0          2, 0.466
wire                                      0.024      0.036
capture clock, root to group gate         0.606      0.912
capture clock, group gate to register     1.241      1.277
reconvergence credit                      0.204      0.106
setup                                     0.348      0.348
slack                                     +1.268     +0.840
start to end (um)                         71         252
========================================  =========  =========

The two ends lie 252 um apart against 71 um. ``cycles_max`` moved south to 1056, 882 (987 in
rel21) and below the band boundary, so the path now runs from group 1 to group 0 and keeps only
0.106 ns of credit against 0.204 ns. The occupancy bit feeds two inverters in series (0.466 ns)
where rel21 drove its five loads directly, and the cone splits in two with a 358 um wire from an
``and2_2`` between them. The clock accounts for 0.176 ns of the loss and the data path for 0.252
ns.

Most of the class's 0.65 ns is a change of the endpoints it holds. In rel21 the worst path into
``cycles_max`` started in the zero-suppression pipeline, so those endpoints stood in the
multiply-compare class at +1.053 ns, and the packer's figure was the CRC loop's +1.490 ns. On
mbist-a the CRC loop reads +1.337 ns, a loss of 0.153 ns. There ``sp_link[0]`` drives the XOR cone
through four buffers in series, five repeaters in all (1.22 ns), where rel21's path between the same
registers had none.

The held gates (below) bring ``cycles_max`` back to +1.047 ns, rel21's figure for those
endpoints. The CRC loop has over 1 ns, above the margin to which the flow repairs, and read +1.114
to +1.337 ns over the five layouts of this netlist, with the repeaters on its select register (six
``buf_1`` cells in series, 1.33 ns, in paths-a).

Staging reads
-------------

``u_stage1`` ``B_DOUT[25]`` to ``g_stage[1]`` ``rd_data[25]`` (rel21's worst was ``u_stage2`` to
``rd_data[9]``, +0.931 ns):

========================================  =========  =========
stage                                     rel21      mbist-a
========================================  =========  =========
launch clock, root to group gate          0.700      0.996
launch clock, group gate to macro         1.389      1.612
macro clock to output                     6.967      6.936
repeaters (count, ns)                     1, 0.229   1, 0.424
wire                                      0.005      0.014
capture clock, root to group gate         0.624      0.923
capture clock, group gate to register     1.263      1.299
reconvergence credit                      0.092      0.106
setup                                     0.367      0.458
slack                                     +1.122     +0.688
start to end (um)                         363        500
========================================  =========  =========

The read register lies 500 um from its pin, at 1078, 2032 against 937, 1990. The read registers of
``u_stage1`` moved 217 um east on average, in nohold too, away from the pin edge at x = 583. One
``buf_1`` drives the 478 um wire (0.424 ns), and its slew of 0.465 ns adds 0.091 ns of setup. The
macro's clock (group 1, gate at 1659, 1168) comes 0.223 ns later below its gate, and the
register's (group 3) 0.036 ns. The clock accounts for 0.171 ns, the data path for 0.173 ns and
the setup for 0.091 ns. The fix is to hold the read registers in front of the output pin that
drives each during global placement, as the test registers are held, together with the held gates.

Coefficient reads
-----------------

``u_coef`` ``A_DOUT[22]`` to ``u_zs.coefficient[22]`` (rel21's worst was ``coefficient[2]``,
+1.563 ns):

========================================  =========  =========
stage                                     rel21      mbist-a
========================================  =========  =========
launch clock, root to group gate          0.700      1.044
launch clock, group gate to macro         1.194      1.442
macro clock to output                     6.756      6.795
repeaters (count, ns)                     0          1, 0.125
wire                                      0.001      0.004
capture clock, root to group gate         0.606      0.875
capture clock, group gate to register     1.337      1.313
reconvergence credit                      0.194      0.106
setup                                     0.319      0.319
slack                                     +1.968     +1.365
start to end (um)                         54         239
========================================  =========  =========

Against rel21's worst coefficient read, whose register also lay 267 um from its pin and on another
gate, the data path is the same (6.945 against 6.924 ns) and the whole loss is the clock: the
macro's clock (group 2, gate moved to 1454, 1607) comes 0.247 ns later below its gate, and the
register, now on group 1, keeps only the trunk's credit. Against the same ends the clock accounts
for 0.436 ns and the data path for 0.167 ns. The fix is the held gates, with the macro and its read
registers on one gate.

Bank reads
----------

``u_bank2`` ``A_DOUT[26]`` to ``u_evbuf.bank_q[154]`` (rel21's worst was ``u_bank1`` to
``bank_q[95]``, +0.479 ns):

========================================  =========  =========
stage                                     rel21      mbist-a
========================================  =========  =========
launch clock, root to group gate          0.719      1.050
launch clock, group gate to macro         1.347      1.481
macro clock to output                     7.725      7.744
repeaters (count, ns)                     2, 0.145   1, 0.144
wire                                      0.067      0.084
capture clock, root to group gate         0.606      0.918
capture clock, group gate to register     1.386      1.319
reconvergence credit                      0.092      0.125
setup                                     0.362      0.369
slack                                     +0.520     +0.290
start to end (um)                         369        394
========================================  =========  =========

The register lies in the gap between the pairs at 1803, 1217 in both layouts, 394 um from its pin
in a straight line, and its route goes round the macro (1,203 um routed against 1,170 um). The data
path is 0.035 ns slower. The macro's clock (group 3, gate moved from 1302, 1625 to 1417, 1958) comes
0.133 ns later below its gate and the register's 0.067 ns sooner. The clock accounts for 0.188 ns
and the data path for 0.035 ns. The fix is the held gates, with the macro and its read registers on
one gate.

Output registers
----------------

``u_framer.out_d[0]`` to ``out_d[0]``, captured by ``out_clk`` from the divider ``out_div``:

========================================  =========  =========
stage                                     rel21      mbist-a
========================================  =========  =========
launch clock, root to group gate          0.710      1.038
launch clock, group gate to register      1.468      1.501
clock to output                           0.339      0.338
inverters to the pad                      0.156      0.156
pad                                       3.564      3.564
capture, root to group gate               0.606      0.918
capture, group gate to ``out_clk``        5.425      5.373
reconvergence credit                      0.092      0.106
output delay                              8.000      8.000
slack                                     +0.410     +0.322
========================================  =========  =========

The data path and the register's place at its pad are the same (4.062 against 4.064 ns, 166 um).
The register hangs on one gate and the divider on another. The trunk grew 0.017 ns more to the
register's gate than to the divider's, the divider's branch came out 0.053 ns shorter and the
register's 0.033 ns longer, against 0.013 ns more credit, 0.089 ns in all. The fix is the held
gates. The 16 output registers end the chains of all four groups and cannot share the divider's
gate.

Fixes tried
-----------

Four layouts were built from mbist-a's databases with the flow's stages at 4 threads, and each was
read by sign-off's parasitics and slack checks at 110.22 MHz (57 of 57 items passed in every run,
all three modes and corners) and by ``flow/kit_timing.tcl`` at func slow with the kit's 0.1.4
cells. A control run of the tree stage with the stage script unchanged gave mbist-a's tree reports
byte for byte (the setup report after the tree).

* paths-a: the tree stage sets the twelve scan-group gates FIRM and do-not-touch before the tree,
  so they stay where placement left them. Then global route to finishing as in the flow.
* paths-b: as paths-a, and before the tree each macro's core clock pins (with a staging macro's
  BIST clock gate) move to the group gate that holds its read registers.
* paths-c: as paths-a, from global placement, with the read registers of the staging and
  coefficient macros held in front of the pin that drives each and freed for legalization, as the
  test registers are.
* paths-d: as paths-a, with the tree asked for the macro clock pins 0.15 ns early and ``out_div``
  0.1 ns late.

Worst setup slack by class at 110.22 MHz, func, slow, sign-off's cells unless stated:

=====================  =======  =======  =======  =======  =======  =======
class                  rel21    mbist-a  paths-a  paths-b  paths-c  paths-d
=====================  =======  =======  =======  =======  =======  =======
output registers       +0.410   +0.322   +0.376   +0.414   +0.437   +0.328
bank reads             +0.479   +0.290   +0.369   +0.396   +0.201   +0.438
staging reads          +0.931   +0.688   +0.894   +0.877   +1.364   +0.960
coefficient reads      +1.563   +1.365   +1.392   +1.512   +1.355   +1.443
packer                 +1.490   +0.840   +1.047   +0.947   +1.245   +0.768
memory self-test       none     +0.053   +0.597   +0.159   +0.009   +0.411
func, worst            +0.410   +0.053   +0.369   +0.159   +0.009   +0.328
shift, worst           +0.496   +0.235   +0.439   +0.159   +0.201   +0.465
hold, worst            +0.115   +0.113   +0.128   +0.132   +0.098   +0.129
output, 0.1.4          +0.293   +0.257   +0.288   +0.330   +0.372   +0.215
bank reads, 0.1.4      +0.373   +0.247   +0.258   +0.327   +0.152   +0.323
func, worst, 0.1.4     +0.293   -0.114   +0.258   -0.084   -0.136   +0.215
=====================  =======  =======  =======  =======  =======  =======

Holding the gates cut the pad to gate clock from 1.00 to 1.05 ns to 0.53 ns and the tree's
latency to 1.76 to 2.35 ns, and it raised every class, the test logic's fail-flag path by 0.54 ns
and the worst func path from +0.053 to +0.369 ns. The other three each gain in some classes and
lose in others. paths-b put every macro on its read registers' gate and gained 0.12 ns on the
coefficient reads, but the fail-flag path fell to +0.159 ns. paths-c moved the staging read
registers to their pins (+1.364 ns), but its new placement left the bank 0 macro's clock 0.12 ns
behind its registers and the bank reads at +0.201 ns. paths-d got the macro clocks 0.06 to 0.18 ns
ahead of their read registers and the bank reads to +0.438 ns, but its tree came about 0.3 ns later
as a whole, and the output class fell to +0.328 ns at ``out_frame``, whose register's branch grew
0.26 ns.

Across these five layouts of one netlist, the output class spread over 0.115 ns and the bank reads
over 0.237 ns by sign-off's cells, more than the 0.05 ns that the class target allows. The flow
repairs setup to its 0.25 ns margin on estimates, so a class that lands above it stays where the
tree puts it.

Recommended
-----------

1. Hold the twelve scan-group gates before the tree (``flow/clock_tree.tcl``, or at the end of
   ``flow/scan_chains.tcl`` where they get their final sinks): FIRM and do-not-touch at the place
   that detailed placement gives them. This is paths-a, and it recovers the worst path and the
   test logic's margin.
2. Keep each macro and its read registers on one group gate by pinning the read registers into
   the macro's group in ``flow/scan_chains.tcl``, as the chain tails are pinned. paths-b moved the
   macro clocks instead, which gained on the output, bank and coefficient reads and lost on the
   packer and the test logic. Moving the registers leaves the macro clocks on their RTL gates, and
   was not tried.
3. Hold the staging and coefficient read registers at their pins in ``flow/global_place.tcl``, with
   1 and 2, as paths-c did for the staging reads.
4. The output and bank-read classes stay below rel21 in paths-a by either revision of the cells
   (+0.376 and +0.369 ns against +0.410 and +0.479 ns, +0.288 and +0.258 ns against +0.293 and
   +0.373 ns by 0.1.4). No run held both there: paths-b came nearest on the output and paths-d on
   the bank reads. Their endpoints need a repair margin of their own, above the spread measured
   here, which was not tried.
5. Judge the packer's class by its endpoints. ``cycles_max`` is back at its rel21 figure in
   paths-a, and the CRC loop moves with its select register's repeaters.

Not checked
-----------

* The four runs were read only by sign-off's parasitics and slack checks at 110.22 MHz and by the
  0.1.4 cells at func slow. Their DRC, LVS, antennas, hold-buffer share, power, drop, bench,
  equivalence and scan shift were not run, nor the 100.2 MHz grade.
* They start from mbist-a's placed database (a, b, d) and power-grid database (c), not from a
  clean build, and recommendations 2 and 3 were not built together with 1.
* The spread of the classes rests on five layouts of one netlist. Why the builder moves the gates
  further in 3.0 than in 2.1 was not found.
