mbist-01: first full pass with the memory self-test
===================================================

Layout mbist-a is the flow's build of commit 918a383, whose RTL is that of 52cfe8a: release 2.1
with the memory self-test of the specification (Memory self-test) and the new outline. It ran with
8 threads at ``CORE_PERIOD=9.072`` in 8.5 minutes to GDS, and ``signoff run`` read it at both grades
(runs ``mbist01_100`` and ``mbist01_110``) from a clean checkout of 918a383. This record gives the
cell count, the floorplan, the congestion, every failing check by class, the paths of the test
logic and of each class of ``runs/speed-03.rst``, and the timing by the kit's cells.

Synthesis
---------

Synthesis gave 26,502 cells by sign-off's count (``synth_cells``, to which the synthesis report
adds the nine macros and 16 supply pads for 26,527) and 6,016 flops, against release 2.1's 22,737
cells and 5,674 flops (run rel21). Each unit that changed was
also synthesized alone at the slow corner with the kit's cells and no wires (``tools/gates_unit.tcl``
with the chip's parameters), before and after:

====================================  ==========  ===============  ==========  ===============
unit                                  2.1 cells   2.1 area (um2)   3.0 cells   3.0 area (um2)
====================================  ==========  ===============  ==========  ===============
``mbist_ctl``                         --          --               308         5,277
``mbist_group``, staging (x4)         --          --               310         4,324
``mbist_group``, coefficients         --          --               308         4,304
``mbist_group``, bank pair (x2)       --          --               783         9,389
``regfile``                           2,927       49,860           3,228       55,179
``evbuf``                             3,687       94,070           3,706       94,176
``stage_ctl`` (x4)                    236         4,591            238         4,601
``zs_pipe``                           1,185       20,588           1,183       20,552
``reset_seq``                         59          1,225            70          1,402
====================================  ==========  ===============  ==========  ===============

The test adds 3,422 cells and 45,655 um2 in its own units and 343 cells in the units it touches,
which accounts for the 3,765 that the whole chip gained. That is about twice the area that the plan set
against the outline. A third of a group's area is XOR and XNOR cells: the written background, the
expected background and the diagnostic's lane, each once a lane, ahead of the compare's XOR and OR
tree. The chip now stands at about 26,500 of the planned 31,000 cells.

Outline
-------

In release 1.2's outline of 536 rows, a placement of this netlist filled 58.14% of the core, outside
the band of one point around 56% that the layout check holds. The outline therefore follows the
specification's rule at this RTL freeze: 546 rows, a core of 2,064.00 by 2,063.88 um, placed at
56.09%, and a die of 2,789.76 um, 7,782,761 um2. The ceiling of the locked limits is 7,636,159 um2,
so ``die_area_um2`` misses by 146,602 um2 (1.9%) at both grades. The pad order, sides and ring are
unchanged, the pads spread over the longer sides, and the grid's feed points in
``signoff/espanola_dcc.layout.toml`` follow the new ring and pads.

Placement of the test logic
---------------------------

Global placement holds each group's registers in front of the BIST pins that they drive and the
controller's at the middle of the groups, then frees them for legalization
(``flow/global_place.tcl``). The registers came to rest close to their targets:

======================  =====  ==================  ====================  =========================
registers               flops  target (um)         centre, final (um)    spread x / y (um)
======================  =====  ==================  ====================  =========================
staging 0 group         31     637.6, 1057.2       634.3, 1054.7         89 / 42
staging 1 group         31     637.6, 1801.8       632.8, 1801.1         94 / 49
staging 2 group         31     985.0, 2148.7       975.3, 2144.8         128 / 23
staging 3 group         31     1730.4, 2148.7      1719.9, 2145.5        123 / 27
coefficient group       31     1062.1, 1339.8      1051.1, 1336.0        124 / 11
bank pair 0 group       35     1487.2, 763.6       1475.2, 762.5         125 / 15
bank pair 1 group       35     1487.2, 1625.4      1475.0, 1624.4        129 / 19
controller              58     1146.8, 1555.0      1137.5, 1616.9        169 / 27
======================  =====  ==================  ====================  =========================

Congestion and wire length
--------------------------

Global routing of mbist-a left 174 tracks over capacity on 136 gcell edges, 165 tracks on 103 edges
after its repair, and detailed routing finished with no violation. Release 2.1's global route,
rebuilt from c1f1577 into a folder of its own for this comparison, left 1 track on 1 edge and wrote
no congestion report. The map below (``scripts/congestion_picture.py`` on the repaired report)
shows every edge of mbist-a that is over, by the excess (yellow up to 2 tracks, orange up to 5, red
above):

.. image:: mbist-01-congestion.png
   :width: 420

All of them lie in the 98 um gap between the two bank pairs, where ``u_bank1`` and ``u_bank2`` stand
back to back, at its west mouth and along it: 139 of the 165 tracks within 60 um of ``u_bank1`` or
``u_bank2`` alone, 24 touching both, 2 at ``u_coef``. The nets there are the bank output registers'
``bank_q``, the clock tree, the packer's write address and the framer's read address, which cross the
gap to the east band. Neither pin edge of a bank channel nor any staging pin edge has an edge over
capacity. The BIST pins themselves are not where the routes crowd.

==================================  ===================  ===================
figure                              rel21                mbist-a
==================================  ===================  ===================
global route demand                 348,131 (10.71%)     445,513 (13.20%)
global route wire length            3,216,024 um         4,076,496 um
tightest area                       80%, at 2304, 1123   85%, at 1325, 1555
routed wire length (sign-off)       2,508,109 um         3,224,477 um
BIST input pins                     1,248                1,248
nets on those pins                  1,248 (tie cells)    1,087
routed length of those nets         31,829 um            65,823 um
==================================  ===================  ===================

The nets at the BIST pins add 34,000 um, about 5% of the growth of the routed wire length. The
rest comes from the test's buses across the core (18 operation bits to seven groups, the
diagnostic's bit and macro to every group, the flags back to the register file), from the bank
output registers that now also feed the compare at the channel mouths, and from the larger core.
Run nohold, a global route of the same netlist and outline with the held registers taken out of
``flow/global_place.tcl``, separates the placement step's share:

==================================  ===================  ===================
figure                              nohold               mbist-a
==================================  ===================  ===================
over capacity after repair          560 tracks, 381      165 tracks, 103
                                    edges                edges
global route wire length            3,977,640 um         4,076,496 um
tightest area                       83%, at 1584, 1181   85%, at 1325, 1555
setup at global route (110.22)      +0.31 ns             +0.31 ns
==================================  ===================  ===================

Holding the registers costs 2.5% of the wire length and takes two thirds of the overflow away, so
the step stays. The growth against rel21 is the test's netlist and the larger core, not the step.

Sign-off
--------

Both runs read the committed testbench, which still expected ``ID`` 0xDCC00003, so every bench run
failed at its first register read, and every check that needs the bench failed with it:

==============  ==============================  ==============================  ==============================================
check           100.2 MHz                       110.22 MHz                      cause
==============  ==============================  ==============================  ==============================================
bench           0 of 12                         0 of 12                         ``ID reads dcc00004``: the bench of 2.1
coverage        error                           error                           no passing run
mutants         error                           error                           no passing run
gatesim         0 of 24                         0 of 24                         ``ID reads dcc00004``
power, ir       error                           error                           the workload run fails on the netlist
goals           0 of 3                          0 of 2                          ``die_area_um2`` 7.7828e+06 against 7.6362e+06;
                                                                                no bench figures
record          6 of 15                         6 of 15                         the figures of 2.1 (area, core, die, wire
                                                                                length, endpoints, setup), and no bench figures
==============  ==============================  ==============================  ==============================================

Every other check passed at both grades: design, size, structure, placement, antenna, crossings,
equiv, parasitics, electrical, corners, slack (57 of 57), grid, constrained, clocks, exceptions,
sdc, routing, rtl, macros, DRC (0) and LVS. ``rtl`` left 86 of 20,624 compare points to random
cycles, against 85 in 2.1.

Release 2.1's bench on the new RTL
----------------------------------

``make check-bench-2.1`` runs the bench of c1f1577 on this RTL at both periods, with only ``ID`` and
the unused address that it reads moved by ``tests/bench_2.1.patch``. All 24 runs passed, so the
function of 2.1 is unchanged wherever that bench looks. That bench starts no test, so the wrappers'
assertions that no operation meets a change of ``BIST_EN`` are exercised only by the new bench. The
guard's case, an event-buffer write row with a stuck bit, fails all 24.

Timing
------

At 110.22 MHz, slow corner, func: setup +0.053 ns, hold +0.113 ns at fast (+0.342 at slow). At
100.2 MHz: setup +0.235 ns, which is the shift mode's worst, and func +0.934 ns. The worst paths by
class (``scripts/path_classes.py`` on sign-off's ``sta.tsv``, with a class of its own for the test
logic), against rel21:

========================================  ========  ========  ========================================================
class                                     rel21     mbist-a   worst endpoint of mbist-a
========================================  ========  ========  ========================================================
memory self-test                          --        +0.053    ``g_mbist_bank[0].u_mbist_bank.fail[0]`` from
                                                              ``u_regs.cfg_diag_macro[2]``
bank reads                                +0.479    +0.290    ``u_evbuf.bank_q[154]`` from ``u_bank2`` ``A_DOUT[26]``
output registers                          +0.410    +0.322    ``out_d[0]``
staging reads                             +0.931    +0.688    ``g_stage[1]`` ``rd_data[25]``
packer                                    +1.490    +0.840    ``u_pack.cycles_max[4]`` from ``u_evbuf.occupancy[4]``
multiply-compare                          +0.832    +1.135    ``u_zs.mult_product[17]``
framer                                    +1.382    +1.308    ``u_framer.next_word[41]``
coefficient reads                         +1.563    +1.365    ``u_zs.coefficient[22]``
bank mux and inputs                       +1.803    +2.600    ``u_bank3`` ``A_MEN``
========================================  ========  ========  ========================================================

The test logic's worst paths at 110.22 MHz:

========  ==============================================================  ==================================
slack     endpoint                                                        from
========  ==============================================================  ==================================
+0.053    ``g_mbist_bank[0].u_mbist_bank.fail[0]``                        ``u_regs.cfg_diag_macro[2]``
+0.536    ``g_mbist_bank[1].u_mbist_bank.fail[0]``                        ``u_regs.cfg_diag_bit[0]``
+0.894    ``g_mbist_stage[1].u_mbist_stage.fail``                         ``u_regs.cfg_diag_bit[0]``
+1.063    ``u_mbist.address[1]``                                          ``u_mbist.element[1]``
+1.201    ``u_bank1`` ``A_BIST_DIN[11]``                                  ``g_mbist_bank[0]`` ``invert_pins``
+1.871    ``u_mbist_coef.fail``                                           ``u_regs.cfg_diag_bit[1]``
========  ==============================================================  ==================================

The paths into the fail flags start at the diagnostic's configuration in the register file, in the
south band, and cross the core to the bank channel mouths through the lane decode, the compare and
the OR tree. That configuration cannot change during a run, since the register file ignores writes
to it while ``MBIST_STATUS.BUSY`` is high, but the timer sees a one-cycle path. Five classes lost
more than 0.05 ns. The bank and staging reads lost 0.19 and 0.24 ns, the output 0.09, the packer
0.65 (a new worst path, from the occupancy to ``cycles_max``) and the coefficient reads 0.20, which
follow the larger core and the new placement. None of the losses is yet explained path by path.

The kit's 0.1.4 cells
---------------------

``make flow-kit-timing`` on mbist-a fails, as it must on negative slack:

=======  ======  =====  ==========  ===================================================
mode     corner  check  slack (ns)  endpoint
=======  ======  =====  ==========  ===================================================
func     slow    setup  -0.114      ``g_mbist_bank[0].u_mbist_bank.fail[0]``, 1 endpoint
shift    slow    setup  +0.078      ``g_mbist_bank[1].u_mbist_bank.fail[1]``
capture  slow    setup  +0.565      ``spi_miso``
func     slow    hold   +0.296      ``u_stage2`` ``A_DIN[25]``
func     typ     hold   +0.189      ``scan_lockup_8_151``
func     fast    hold   +0.110      ``scan_lockup_8_151``
=======  ======  =====  ==========  ===================================================

Sign-off with the bench of the current interface
------------------------------------------------

The bench was then brought to the interface as it stands (commit fa55d3c: 70 N + 9 cycles,
coefficient requests ignored while a run is pending or on, the diagnostic's cases that set no flag,
and the window of the full pass printed for the power run). Runs sig30 read the same layout from a
clean checkout of 911fa39, with ``--record``:

==================  ==========================================  ==========================================
figure              100.2 MHz                                   110.22 MHz
==================  ==========================================  ==========================================
verdict             OPEN: 27 passed, ``goals`` open (die area,  OPEN: 27 passed, ``goals`` open (die area,
                    listed)                                     listed)
bench, gatesim      17 of 17, 24 of 24                          17 of 17, 24 of 24
coverage            99.85% of lines, 99.84% of branches         100%, 100%
mutants             28 of 30, 19 of 20                          28 of 30, 19 of 20
power               40.70 mW (rel21 37.90, +7.4%)               43.64 mW (rel21 40.60, +7.5%)
static drop         0.224% (2.69 mV)                            0.237% (2.85 mV)
setup, hold         +0.235, +0.113 ns                           +0.053, +0.113 ns
==================  ==========================================  ==========================================

The mutant draws hold eight mutants of the test logic, all caught (by ``spi``, ``cm_missing`` and
``mixed``). Release 2.1's two survivors remain (``link_rx.sv:159`` and, in the control draw,
``packer.sv:205``), and a new one survives: ``evbuf.sv:235``, the bank match of a framer read
stuck at 1, so that every bank reads on each framer read. By reasoning it changes no port: a bank
that the packer writes in the same cycle does a write-through at the write address, which stores
the same word, and the other banks' output registers load only for the bank that the read was
issued to, while no read is issued during a self-test run. That reasoning is not proved, and no run
has been written for it. The
bench runs took 41 and 47 s by sign-off's count on a loaded machine, 37.2 and 38.4 s alone.

The power rose by 2.80 mW at 100.2 MHz with the test idle. By unit of sign-off's power run, the
test's own instances draw 1.22 mW, since their 342 registers are clocked in every cycle; the macros
draw 0.60 mW more, about 50 uW on each bank and 85 uW on each staging macro, because each
``BIST_CLK`` is now on its port's clock net; the clock tree draws 0.69 mW more; and the rest is
spread. Gating the groups' clocks while no test runs, and the ``BIST_CLK`` pins with them, are the
candidates for the second step.

=================================  ============  ============
power at 100.2 MHz (mW)            rel21         sig30
=================================  ============  ============
total                              37.90         40.70
clock                              5.10          5.79
sequential                         10.35         11.61
combinational                      2.12          2.37
macros                             3.19          3.79
pads                               17.14         17.13
=================================  ============  ============

The self-test's own workload is the window of the full pass in ``spi`` at 110.22 MHz (run
mbist_power, ``make signoff``'s ``MBIST_POWER``), 550.3 to 1,200.1 us of the run. It draws 80.11 mW
at the typical corner, an estimate: 51.07 mW in the macros, 13.64 mW sequential, 7.80 mW of clock,
3.56 mW combinational and 4.03 mW of pads. Its static drop is 0.574% (6.89 mV), against the 1.6%
limit and the plan's estimate of about 0.8%. The macros draw less than the plan's 78 mW, since the
512-word macros are idle for the upper half of a full range.

=================================  ============  ============  ============
workload                           power (mW)    drop          run
=================================  ============  ============  ============
sustained, 100.2 MHz               40.70         0.224%        sig30
sustained, 110.22 MHz              43.64         0.237%        sig30
shift                              21.93         0.164%        shift30
self-test, 110.22 MHz              80.11         0.574%        mbist_power
=================================  ============  ============  ============

Own checks on mbist-a: skew 0.346 ns at slow and 0.155 ns at fast (limit 0.6), hold buffers 3.50% of
cell area (2,401 cells), routed utilization 57.09%, 16 chains of 384 to 385 flops with the shift
simulation passing, the four-state check on the final netlist with the BIST enables known. The
self-test's fault check (``make check-mbist-faults``) found all 488 faults of each shape, and
release 2.1's bench passed all 24 runs.

Test time
---------

A full run takes 71,689 core cycles (``MBIST_CYCLES``, 70 N + 9 with N = 1,024), 715.5 us at
100.2 MHz and 650.4 us at 110.22 MHz, plus the reset sequence around it, at most 0.6 us.

What failed or was not checked
------------------------------

* The first pass's bench-based checks failed on the bench of 2.1 and ran again in sig30 (above).
* The sustained workload's power rose 7.4% and 7.5%, against the 2% that release 3.0 allows.
* A new mutant survives, and the bench takes 37 to 47 s against sign-off's 40 s.
* ``die_area_um2`` misses the locked ceiling by 1.9% (``signoff/pending``).
* The test logic's worst path is +0.053 ns at 110.22 MHz by sign-off's cells, against the +0.25 ns
  that release 3.0 sets for it, and -0.114 ns by the kit's 0.1.4 cells.
* Five classes of ``runs/speed-03.rst`` lost more than 0.05 ns, without a path-by-path cause yet.
* The test logic is about twice the area that the plan set against the outline.
