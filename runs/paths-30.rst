paths-30: the five classes that the first layout of release 3.0 lost, path by path
==================================================================================

Layout mbist-a (``runs/mbist-01.rst``) lost more than 0.05 ns against rel21 in five classes of
``runs/speed-03.rst`` at 110.22 MHz, func mode, slow corner. This record sets the worst path of each
class in mbist-a beside the path between the same ends in rel21, stage by stage, gives the cause of
each loss with its figures, and tests fixes on layouts built from mbist-a's databases. The clock
tree stage of the flow now holds the scan-group gates and clocks the macros' read registers and the
divider of ``out_clk`` later where their paths have room (section Fixes in the flow).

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

=========  ===================  ===================  ===================  ===================
macro      rel21                mbist-a              paths-a (below)      skew3 (below)
=========  ===================  ===================  ===================  ===================
u_coef     -0.232 (26 of 32)    +0.023 (0 of 32)     +0.023 (0 of 32)     -0.179 (0 of 32)
u_stage0   +0.089 (0 of 32)     -0.109 (0 of 32)     +0.022 (0 of 32)     -0.205 (0 of 32)
u_stage1   -0.010 (0 of 32)     +0.124 (0 of 32)     -0.011 (0 of 32)     -0.239 (0 of 32)
u_stage2   +0.023 (0 of 32)     +0.061 (0 of 32)     +0.028 (0 of 32)     -0.170 (0 of 32)
u_stage3   -0.108 (32 of 32)    -0.053 (32 of 32)    -0.007 (32 of 32)    -0.197 (32 of 32)
u_bank0    -0.115 (0 of 64)     +0.027 (0 of 64)     -0.068 (0 of 64)     -0.253 (0 of 64)
u_bank1    -0.140 (0 of 64)     +0.032 (0 of 64)     -0.052 (0 of 64)     -0.236 (0 of 64)
u_bank2    -0.098 (0 of 64)     +0.003 (0 of 64)     -0.008 (0 of 64)     -0.230 (0 of 64)
u_bank3    -0.204 (64 of 64)    -0.020 (0 of 64)     -0.003 (0 of 64)     -0.232 (0 of 64)
=========  ===================  ===================  ===================  ===================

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

Fixes in the flow
-----------------

Two of these fixes are now steps of ``flow/clock_tree.tcl``, and both find their objects by query.
Each run below was built by the flow's stages from mbist-a's placed database (run pinned from its
database after the spare cells) at 4 threads, and was read as the prototypes were, with sign-off's
clocks and electrical checks, all nine sessions of ``make flow-kit-timing`` and the own checks of
skew and hold share added.

Before the tree, the stage sets every scan-group gate FIRM and do-not-touch, found by the name
pattern that the scan chains stage reads. Run held is paths-a built by the flow. Its setup report
after the tree is the same file, and sign-off reads +0.36937 ns on both.

After the tree and ahead of timing repair, the stage takes each macro's read registers (the scan
flops whose D pin an output of the macro drives through buffers and inverters) and the register
behind the port of each generated clock (``out_div`` for ``clk_out``). For each set it compares the
worst setup slack of the paths that the registers capture (the reads, or the output ports timed by
``clk_out``) with the worst of the paths that they start. While the second exceeds the first by
more than a buffer's delay (0.1 ns at the slow corner), one ``sg13g2_buf_1`` is inserted ahead of
the highest pin of the tree that clocks only that set, at most twice, since two buffers already
take the core clock's spread from 0.30 to 0.47 ns against its limit of 0.6 ns. On mbist-a that pin
is the read clock gate of each bank and staging macro (``g_bank[*].u_gate_bank``,
``g_stage[*].u_stage_ctl.u_gate_rd``), 14 leaf nets for the coefficient registers and the leaf
buffer of ``out_div``. The stage reports each step, for example::

    useful skew: u_bank3 after 0 buffers, 0.014 ns captured, 2.254 ns launched
    useful skew: u_bank3 after 2 buffers, 0.198 ns captured, 2.048 ns launched
    useful skew: u_coef after 0 buffers, 1.431 ns captured, 1.821 ns launched
    useful skew: u_coef after 2 buffers, 1.609 ns captured, 1.560 ns launched
    useful skew: clk_out after 2 buffers, 0.477 ns captured, 1.051 ns launched

The runs differ as follows:

* held: the gates held, as paths-a.
* pinned: as held, and the scan chains stage pins each macro's read registers into the group whose
  gate clocks the macro, as the chain tails are pinned.
* skew1: as held, with one buffer at most, where the two sides differ by 0.5 ns or more.
* skew2: as held, with two buffers at most, each while the sides differ by 0.2 ns or more.
* skew3: as held, with two buffers at most, each while the sides differ by more than 0.1 ns. This
  is the stage as it stands. A second build of it gave the same figures.

Worst setup slack by class at 110.22 MHz, func, slow, sign-off's cells unless stated. The 0.1.4 rows
come from ``make flow-kit-timing``, whose hold row is the worst of all modes at the fast corner,
and skew and hold buffers from ``scripts/clock_skew.py`` and ``scripts/hold_share.py``:

==========================  =======  =======  =======  =======  =======  =======  =======
class or check              rel21    mbist-a  held     pinned   skew1    skew2    skew3
==========================  =======  =======  =======  =======  =======  =======  =======
output registers            +0.410   +0.322   +0.376   +0.227   +0.398   +0.464   +0.479
bank reads                  +0.479   +0.290   +0.369   +0.379   +0.455   +0.493   +0.567
staging reads               +0.931   +0.688   +0.894   +0.869   +0.957   +0.965   +0.879
coefficient reads           +1.563   +1.365   +1.392   +1.651   +1.389   +1.491   +1.561
packer, whole class         +1.490   +0.840   +1.047   +1.226   +0.677   +1.055   +1.054
packer, rel21's endpoints   +1.490   +1.337   +1.141   +1.337   +1.339   +1.271   +1.315
memory self-test            none     +0.053   +0.597   +1.084   +0.198   +0.049   +0.125
func, worst                 +0.410   +0.053   +0.369   +0.227   +0.198   +0.049   +0.125
shift, worst                +0.496   +0.235   +0.439   +0.576   +0.199   +0.049   +0.250
capture, worst              +0.951   -        +1.002   +0.576   +0.990   +0.949   +0.919
hold, worst                 +0.115   +0.113   +0.128   +0.104   +0.128   +0.127   +0.127
output, 0.1.4               +0.293   +0.257   +0.288   +0.168   +0.309   +0.373   +0.389
bank reads, 0.1.4           +0.373   +0.247   +0.258   +0.339   +0.342   +0.385   +0.456
func setup, 0.1.4           +0.293   -0.114   +0.258   +0.168   -0.020   -0.163   -0.106
shift setup, 0.1.4          +0.398   -        +0.313   +0.527   -0.020   -0.163   +0.018
capture setup, 0.1.4        +0.870   -        +0.948   +0.527   +0.880   +0.737   +0.794
hold, 0.1.4                 +0.088   +0.110   +0.081   +0.086   +0.079   +0.078   +0.081
skew at slow (ns)           0.343    0.346    0.300    0.347    0.388    0.474    0.472
hold buffers (%)            2.35     3.50     3.00     3.57     3.07     3.14     3.24
==========================  =======  =======  =======  =======  =======  =======  =======

In skew3 the output and bank-read classes lie above rel21 by both revisions of the cells, and the
coefficient reads within 0.002 ns. Against held, the capture clock of the worst bank read
(``u_bank2`` to ``bank_q[140]``) comes 0.210 ns later, that of the coefficient read into
``coefficient[22]`` 0.186 ns later, and the ``out_clk`` edge at ``out_d[7]`` 0.136 ns later, with
the data paths unchanged within 0.065 ns. Hold closes at every corner, with +0.127 ns at fast by
sign-off's cells and +0.081 ns by 0.1.4. Sign-off's clocks check passed with the output registers
0.109 ns from their mean and a clock-pin slew of 78 ps at typical, and its electrical, placement,
structure, routing and antenna checks passed on skew3. At 100.2 MHz sign-off reads func +1.006,
shift +0.250 and capture +0.919 ns, hold +0.127 ns.

Run pinned gained 0.26 ns on the coefficient reads and was dropped. Its group 3 gate then clocked
all 256 bank read registers, spread over the bank column from y = 593 um, and the tree builder
balanced the other groups to that branch with buffers between the test-clock mux and their gates
(0.66 to 0.95 ns to the gate input against 0.53 ns in held). Every register came about 0.4 ns
later, so the output class fell to +0.227 ns and the bank reads gained 0.010 ns. The chains stayed
within 384 and 385 flops, but their wire between neighbours grew from 177 to 198 mm, 28 mm of it in
chain 12, which threads the bank registers and the band north of them column by column.

These classes still miss in skew3:

* Staging reads, +0.879 ns, 0.052 ns below rel21. The worst read register of ``u_stage2`` lies
  465 um from its pin, and its one repeater came out a ``buf_1`` (0.473 ns, with 0.484 ns of
  setup), against 0.380 and 0.442 ns on the same ends in skew2, where the class read +0.965 ns. The
  clock is the same in both runs within 0.021 ns. The loss is the distance from the pin, which
  paths-c cured in placement (+1.364 ns).
* Packer, +1.315 ns on rel21's endpoints, the CRC loop. The select register ``sp_link[0]``
  (``sdfrbpq_1``) reaches the loop through four to six buffers in series (1.298 ns at
  ``crc_state[19]`` in skew3, 1.736 ns in held), where rel21's ``sdfrbpq_2`` drove it with no
  repeater (0.562 ns). The chain is built in placement and grows in the repairs that follow, which
  leave it in place because the loop lies above the repair margin. The whole class reads +1.054 ns at ``cycles_max``, whose paths
  started in the zero-suppression pipeline in rel21.
* Memory self-test, +0.125 ns, which fails ``make flow-kit-timing`` at func (-0.106 ns at
  ``g_mbist_bank[0].fail[0]``), the one negative slack of skew3 by 0.1.4. It is the path from the
  diagnostic's configuration in the register file to a bank group's fail flag, and it read +0.049
  to +1.084 ns over these runs with the same clocks (launch and capture within 0.022 ns of held).
  After the global route stage's repair, the worst of these endpoints read +0.61 ns in skew2 and
  +0.91 ns in skew3, above the repair margin, and once routed they lost 0.56 and 0.78 ns on the
  nets that cross the congested gap between the bank pairs. How much they lose follows the drive
  that the repair after the tree left there. In skew2 the ``nor2`` that drives 330 um of that net
  came out ``nor2_1`` (1.87 ns) where held kept ``nor2_2`` (1.25 ns). The specification now keeps a copy of the configuration in each compare group, which
  ends this path at the copy.

Recommended
-----------

1. Keep the clock tree stage as it stands (skew3): the held gates and the useful skew at the
   macros' read registers and at the divider of each forwarded clock. On mbist-a's netlist it
   brings the output and bank-read classes above rel21 by both revisions of the cells and the
   coefficient reads to rel21's figure, with hold, skew and hold buffers inside their limits.
2. Do not pin read registers into their macro's group (run pinned).
3. Hold the staging read registers at their pins in ``flow/global_place.tcl``, as paths-c did,
   which was not tried together with skew3.
4. Judge the packer by the CRC loop's select buffering and the self-test by the new netlist, whose
   compare groups keep their own copy of the diagnostic configuration. Neither depends on the
   clock tree.
5. Build the next netlist with the flow and read it as these runs were.

Not checked
-----------

* The runs start from mbist-a's placed database (pinned from its database after the spare cells),
  not from a clean build, and were read only by sign-off's parasitics, slack, clocks and electrical
  checks at 110.22 MHz, by ``make flow-kit-timing`` and by the skew and hold-share checks. Skew3
  also passed sign-off's placement, structure, routing and antenna checks, and its slack was read
  at 100.2 MHz. DRC, LVS, equivalence, the bench, the gate-level runs, the scan shift simulation,
  power and drop were not run on any of them.
* The useful skew delays the read registers by up to 0.21 ns, and the hold buffers grew from 3.00%
  to 3.24% of the cell area. The shift simulation of the chains through these registers was not
  run.
* The stage's checks were seen to fail on databases with the scan-group gates renamed, with
  ``out_div`` cut from the ``out_clk`` pad and with every macro output cut.
* The spread of the classes rests on nine layouts of one netlist. Why the builder moves the gates
  further in 3.0 than in 2.1 was not found.
