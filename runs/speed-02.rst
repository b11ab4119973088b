speed-02: the flow's timer against sign-off, and the release 2.0 layout
=======================================================================

The flow's final timer read the packer's CRC loop 0.435 ns slower than sign-off on layout spd-b
(run sig23), so the flow repaired paths that sign-off passed. This record finds the cause, gives
the layout built once the flow reads what sign-off reads, and compares it with sig23 by path class.
Every layout ran with 8 threads and the functional constraints at ``CORE_PERIOD=9.072``.

Cause
-----

Sign-off's run folder of sig23 names what its timer read (``timing/func/slow_1p08V_125C/sta.tcl``
and ``parasitics/slow_1p08V_125C.tcl``). Each input was set beside the flow's:

=====================  ===============================================  =========================================
input                  sign-off                                         flow before
=====================  ===============================================  =========================================
cells' Liberty         the platform's copy, revision 0.1.3              the kit's, revision 0.1.4
pads' Liberty          the kit's (``extra_lib`` of each corner)         the kit's
SRAM Liberty           the kit's 512x32 views; the platform's 1024x64   the kit's
                       copy with its output limit corrected, which
                       then equals the kit's file
extraction rules       the kit's ``IHP_rcx_patterns.rules``             the platform's copy, the same content
cut resistances        set to the technology LEF's values               the technology LEF's
capacitance scaling    1.12 at slow, 1.0 at typical, 0.88 at fast       the same in the final timer; none in the
                                                                        route repair and ECO, which read one
                                                                        unscaled extraction for every scene
derates, constraints   ``constraints/func.sdc`` at 9.072 ns             the same file and period
=====================  ===============================================  =========================================

The cells' revision is the cause. Revision 0.1.4 gives every input pin a capacitance range, where
0.1.3 gives one value (``sg13g2_xnor2_1`` pin A: 4.63 to 6.33 fF against 5.25 fF), and the timer
loads each net with the upper end of the range for setup. The delay tables of most cells are the
same in both, and a few (``a21oi``, ``a22oi``, ``o21ai``, ``nor4``, ``nand4``, the scan flops)
changed as well. Each stage of a path is then slower: on align-b's ``crc_state[45]`` path, with 20
XOR and XNOR cells, the launch clock arrives 0.05 ns later and each stage adds 0.01 to 0.05 ns, 0.51
ns at the data pin. The flow's timer with the kit's cells, and then with sign-off's files, on spd-b's
final DEF (run timer-a, ``openroad`` one corner a session, as the final timing runs)::

    kit's cells (flow before)   worst -0.035 ns, crc_state[9]   mean -0.062 ns, largest -0.480 ns against sign-off
    sign-off's files            worst +0.322 ns, out_d[7]       mean -0.000 ns, largest +0.000 ns against sign-off

Fix
---

``flow/liberty.tcl`` lists sign-off's files for each corner, and synthesis, every layout stage, the
final timer, the port offsets and the views read them. The route repair and the ECO read the routed
extraction once for each scene, scaled as sign-off scales it. The repair scenes add the typical
corner to each mode, the corners that sign-off judges, so hold is repaired at typical too.

Layout align-a had these changes with the platform's 1024x64 view. Its sign-off timing
(``--only timing``) met setup by +0.050 ns at 9.072 ns but failed ``electrical``: 28 bank outputs
drove up to 162.7 fF against the macro's 64 fF. That copy states the limit as ``"6.4e-14"``, which
the flow's repair read as no limit, so the flow now reads the kit's SRAM views, as sign-off does in
effect. align-a also showed the capacitance scaling that estimates before routing leave out: the CRC
loop read +0.29 ns with the extraction unscaled and +0.05 ns at 1.12, against +0.25 ns at global
route. Repair after the tree and at global route therefore keeps 0.25 ns of setup margin.

Layout align-b is commit d380be9: global route left ``clk_core`` at +0.28 ns in func at slow,
routed it read +0.245 ns. Its sign-off timing passed at both periods, and so did the whole sign-off
(run sig26, below).

Worst 20 setup endpoints
------------------------

Func at the slow corner at 9.072 ns, each timer's worst 20 with the other timer's slack beside it
(``scripts/timer_compare.py --rst``, on sign-off's ``sta.tsv`` and the flow's
``reports/final_endpoints_slow.tsv``). Before: spd-b timed by sig23 and by the flow with the kit's
cells.

====  ===========================================  ========  ======  ===========================================  ======  ========
rank  worst by sign-off                            sign-off  flow    worst by the flow                            flow    sign-off
====  ===========================================  ========  ======  ===========================================  ======  ========
1     ``out_d[7]``                                 0.322     0.262   ``u_core.u_pack.crc_state[9]$_DFFE_PP_/D``   -0.035  0.400
2     ``out_frame``                                0.324     0.265   ``u_core.u_pack.crc_state[45]$_DFFE_PP_/D``  -0.033  0.399
3     ``out_d[14]``                                0.370     0.309   ``u_core.u_pack.crc_state[41]$_DFFE_PP_/D``  -0.023  0.412
4     ``out_d[6]``                                 0.373     0.316   ``u_core.u_pack.crc_state[13]$_DFFE_PP_/D``  -0.019  0.413
5     ``out_d[15]``                                0.376     0.314   ``u_core.u_pack.crc_state[49]$_DFFE_PP_/D``  -0.008  0.418
6     ``out_d[5]``                                 0.382     0.324   ``u_core.u_pack.crc_state[17]$_DFFE_PP_/D``  -0.005  0.425
7     ``out_d[13]``                                0.398     0.337   ``u_core.u_pack.crc_state[2]$_DFFE_PP_/D``   0.015   0.466
8     ``out_d[12]``                                0.398     0.337   ``u_core.u_pack.crc_state[34]$_DFFE_PP_/D``  0.040   0.492
9     ``u_core.u_pack.crc_state[45]$_DFFE_PP_/D``  0.399     -0.033  ``u_core.u_pack.crc_state[37]$_DFFE_PP_/D``  0.047   0.485
10    ``u_core.u_evbuf.bank_q[158]$_DFF_P_/D``     0.399     0.359   ``u_core.u_pack.crc_state[5]$_DFFE_PP_/D``   0.051   0.489
11    ``u_core.u_pack.crc_state[9]$_DFFE_PP_/D``   0.400     -0.035  ``u_core.u_pack.crc_state[60]$_DFFE_PP_/D``  0.138   0.557
12    ``u_core.u_evbuf.bank_q[222]$_DFF_P_/D``     0.401     0.361   ``u_core.u_pack.crc_state[24]$_DFFE_PP_/D``  0.144   0.567
13    ``u_core.u_evbuf.bank_q[161]$_DFF_P_/D``     0.404     0.366   ``u_core.u_pack.crc_state[47]$_DFFE_PP_/D``  0.154   0.575
14    ``u_core.u_evbuf.bank_q[157]$_DFF_P_/D``     0.410     0.369   ``u_core.u_pack.crc_state[15]$_DFFE_PP_/D``  0.165   0.586
15    ``u_core.u_pack.crc_state[41]$_DFFE_PP_/D``  0.412     -0.023  ``u_core.u_pack.crc_state[4]$_DFFE_PP_/D``   0.179   0.618
16    ``u_core.u_pack.crc_state[13]$_DFFE_PP_/D``  0.413     -0.019  ``u_core.u_pack.crc_state[28]$_DFFE_PP_/D``  0.180   0.592
17    ``u_core.u_evbuf.bank_q[215]$_DFF_P_/D``     0.413     0.375   ``u_core.u_pack.crc_state[56]$_DFFE_PP_/D``  0.180   0.602
18    ``out_d[4]``                                 0.416     0.358   ``u_core.u_pack.crc_state[36]$_DFFE_PP_/D``  0.189   0.626
19    ``u_core.u_pack.crc_state[49]$_DFFE_PP_/D``  0.418     -0.008  ``u_core.u_pack.crc_state[26]$_DFFE_PP_/D``  0.194   0.600
20    ``u_core.u_pack.crc_state[17]$_DFFE_PP_/D``  0.425     -0.005  ``u_core.u_pack.crc_state[58]$_DFFE_PP_/D``  0.197   0.599
====  ===========================================  ========  ======  ===========================================  ======  ========

After: align-b timed by sig26 and by the flow's final timer. Over all 14,682 endpoints the two
timers differ by less than 0.1 ps, the rounding of the flow's table.

====  ===========================================  ========  =====  ===========================================  =====  ========
rank  worst by sign-off                            sign-off  flow   worst by the flow                            flow   sign-off
====  ===========================================  ========  =====  ===========================================  =====  ========
1     ``u_core.u_pack.crc_state[45]$_DFFE_PP_/D``  0.245     0.244  ``u_core.u_pack.crc_state[45]$_DFFE_PP_/D``  0.244  0.245
2     ``u_core.u_pack.crc_state[13]$_DFFE_PP_/D``  0.253     0.253  ``u_core.u_pack.crc_state[13]$_DFFE_PP_/D``  0.253  0.253
3     ``u_core.u_evbuf.bank_q[162]$_DFF_P_/D``     0.288     0.288  ``u_core.u_evbuf.bank_q[162]$_DFF_P_/D``     0.288  0.288
4     ``u_core.u_evbuf.bank_q[24]$_DFF_P_/D``      0.303     0.303  ``u_core.u_evbuf.bank_q[24]$_DFF_P_/D``      0.303  0.303
5     ``u_core.u_pack.crc_state[43]$_DFFE_PP_/D``  0.315     0.315  ``u_core.u_pack.crc_state[43]$_DFFE_PP_/D``  0.315  0.315
6     ``u_core.u_pack.crc_state[2]$_DFFE_PP_/D``   0.323     0.323  ``u_core.u_pack.crc_state[2]$_DFFE_PP_/D``   0.323  0.323
7     ``u_core.u_pack.crc_state[40]$_DFFE_PP_/D``  0.323     0.323  ``u_core.u_pack.crc_state[40]$_DFFE_PP_/D``  0.323  0.323
8     ``u_core.u_pack.crc_state[11]$_DFFE_PP_/D``  0.323     0.323  ``u_core.u_pack.crc_state[11]$_DFFE_PP_/D``  0.323  0.323
9     ``u_core.u_pack.crc_state[34]$_DFFE_PP_/D``  0.327     0.327  ``u_core.u_pack.crc_state[34]$_DFFE_PP_/D``  0.327  0.327
10    ``u_core.u_pack.crc_state[5]$_DFFE_PP_/D``   0.331     0.331  ``u_core.u_pack.crc_state[5]$_DFFE_PP_/D``   0.331  0.331
11    ``out_d[8]``                                 0.335     0.335  ``out_d[8]``                                 0.335  0.335
12    ``u_core.u_evbuf.bank_q[22]$_DFF_P_/D``      0.335     0.335  ``u_core.u_evbuf.bank_q[22]$_DFF_P_/D``      0.335  0.335
13    ``out_d[15]``                                0.336     0.336  ``out_d[15]``                                0.336  0.336
14    ``u_core.u_pack.crc_state[8]$_DFFE_PP_/D``   0.336     0.336  ``u_core.u_pack.crc_state[8]$_DFFE_PP_/D``   0.336  0.336
15    ``out_d[9]``                                 0.337     0.337  ``out_d[9]``                                 0.337  0.337
16    ``u_core.u_evbuf.bank_q[83]$_DFF_P_/D``      0.339     0.339  ``u_core.u_evbuf.bank_q[83]$_DFF_P_/D``      0.339  0.339
17    ``u_core.u_evbuf.bank_q[216]$_DFF_P_/D``     0.341     0.341  ``u_core.u_evbuf.bank_q[216]$_DFF_P_/D``     0.341  0.341
18    ``u_core.u_pack.crc_state[46]$_DFFE_PP_/D``  0.342     0.342  ``u_core.u_pack.crc_state[46]$_DFFE_PP_/D``  0.342  0.342
19    ``u_core.u_evbuf.bank_q[219]$_DFF_P_/D``     0.342     0.342  ``u_core.u_evbuf.bank_q[219]$_DFF_P_/D``     0.342  0.342
20    ``u_core.u_evbuf.bank_q[160]$_DFF_P_/D``     0.342     0.342  ``u_core.u_evbuf.bank_q[160]$_DFF_P_/D``     0.342  0.342
====  ===========================================  ========  =====  ===========================================  =====  ========

Path classes against sig23
--------------------------

Worst setup slack of each class in func at the slow corner, from sign-off's timing table
(``scripts/path_classes.py``), with the classes of ``runs/speed-01.rst`` and every other class
whose slack fell by more than 0.3 ns.

=============================  =========  =======  =======  =======  ===============================
class                          endpoints  sig23    sig26    sig26    cause of the change
                                          9.072    9.072    9.98
=============================  =========  =======  =======  =======  ===============================
packer's CRC and pointer loop  1,993      +0.399   +0.245   +1.125   repaired against sign-off's
                                                                     cells, 0.25 ns margin
bank reads to their registers  256        +0.399   +0.288   +1.169   the same
output registers to the pins   18         +0.322   +0.335   +1.189   placement
staging reads                  128        +0.819   +0.771   +1.651   placement
multiply-compare               229        +1.199   +1.243   +2.124
coefficient reads              32         +1.312   +1.359   +2.239
framer                         197        +1.458   +1.723   +2.604
register file                  547        +1.864   +1.832   +2.712
reset release (recovery)       2,496      +1.418   +2.110   +2.991
other ends in stage 3          21         +3.421   +1.458   +2.339   reset tree buffered anew
common mode                    110        +2.106   +1.796   +2.677   placement
bank mux and bank inputs       308        +3.466   +3.710   +4.591
crossings' bounds              688        +3.562   +2.656   +3.564   placement of the SPI request
func-mode scan data            5,794      +6.363   +6.924   +7.805
=============================  =========  =======  =======  =======  ===============================

The CRC loop and the bank reads lost 0.154 and 0.111 ns because the flow no longer repairs them
against the kit's slower cells. Timed with the kit's cells, align-b reads -0.232 ns on
``crc_state[45]`` and +0.194 ns on ``bank_q[24]``, 0.477 and 0.109 ns below sign-off, which is what
sig23's repair had bought. The flow now stops at its 0.25 ns margin on sign-off's own figures.
Paths with a nanosecond or more to spare take what placement gives them, and the netlist changed
with the cells that synthesis read (22,926 cells against 22,979), so the whole placement moved. The
worst end in stage 3 is its read gate's enable, which the core reset synchronizer reaches through
the reset tree, whose buffering changed, and the crossing bound's worst path runs from the SPI request registers across
the core to the register file. Both keep over 1.4 ns at 9.072 ns.

The cell area fell from 635,260 to 625,894 um2 (1.5%), and the sustained workload's power from
40.92 to 40.55 mW at 110.22 MHz and from 38.22 to 37.86 mW at 100.2 MHz.

Slack by mode and corner
------------------------

Sign-off's worst slack in ns. Shift and capture do not depend on the core period, and hold does not
either, so those figures are the same at 9.98 ns.

=======  ======  ============  ============  ============  ==========  ==========
mode     corner  setup sig23   setup sig26   setup sig26   hold sig23  hold sig26
                 9.072         9.072         9.98
=======  ======  ============  ============  ============  ==========  ==========
func     slow    +0.399        +0.245        +1.125        +0.388      +0.362
func     typ     +3.607        +3.468        +4.349        +0.221      +0.208
func     fast    +4.288        +4.215        +4.642        +0.117      +0.106
shift    slow    +0.466        +0.303        +0.303        +0.388      +0.346
shift    typ     +3.688        +3.688        +3.688        +0.221      +0.203
shift    fast    +3.772        +3.723        +3.723        +0.117      +0.106
capture  slow    +1.299        +1.145        +1.145        +0.388      +0.346
capture  typ     +3.290        +3.389        +3.389        +0.221      +0.203
capture  fast    +3.811        +3.882        +3.882        +0.117      +0.106
=======  ======  ============  ============  ============  ==========  ==========

Output setup at 9.072 ns is +0.335, +0.374 and +0.385 ns at slow, typical and fast (sig23 +0.322,
+0.357, +0.371). The worst shift setup is the bank read ``u_bank0`` ``A_DOUT[24]`` to
``bank_q[24]`` between two scan groups, 10 ns apart with 1.2 ns of uncertainty, which lost 0.163 ns
with the func class above. The typical corner needed no hold repair of its own here: its worst hold,
+0.203 ns, stands above the 0.1 ns margin. spd-a's typical miss came from the chain heads, which the
scan-in gate removed, and the flow now repairs a typical miss where one appears.

Sign-off of both grades
-----------------------

Run sig26 is ``make signoff SIGNOFF_RECORD=--record`` on the working build of commit d380be9, whose
layout is align-b (final DEF sha256 d1f2fffa..., GDS 136e2abf...). It rebuilt nothing and ended
with exit status 0 in 44 minutes::

    SIGNOFF PASS espanola_dcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS espanola_dcc_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ===================  ===================
figure                                   100.2 MHz            110.22 MHz
=======================================  ===================  ===================
setup, worst mode and corner             +0.303 ns (shift)    +0.245 ns (func)
hold                                     +0.106 ns            +0.106 ns
sustained workload's power (typical)     37.86 mW             40.55 mW
clock power                              5.00 mW              5.35 mW
static IR drop, sustained run            0.216% (2.59 mV)     0.231% (2.77 mV)
coverage, lines and branches             99.82%, 99.82%       100%, 100%
mutants, all and control                 29 of 30, 19 of 20   29 of 30, 19 of 20
synthesized cells, routed cell area      22,926, 625,894 um2  the same layout
=======================================  ===================  ===================

The shift workload's drop at its own power (20.4 mW) was 0.151%. The own checks passed: chains of
363 to 364 flops, the scan shift simulation, the four-state checks of the RTL and netlists, core skew
0.375 ns at slow and 0.161 ns at fast, hold buffers 2.70% of the cell area, routed utilization
57.59% and the gate proof. ``signoff/pending`` is empty.

Weak or not done
----------------

- The 110.22 MHz grade holds by the platform's revision of the cells, which sign-off reads. By the
  kit's revision 0.1.4, align-b's CRC loop is 0.232 ns short at 9.072 ns at the slow corner, and
  meets 9.98 ns with +0.649 ns (the flow's timer with the kit's cells, func, slow corner only;
  typical and fast and the other modes were not timed so).
- The estimates before routing are not scaled by corner. The 0.25 ns setup margin stands in for the
  scaling on the loop that showed it, and a path with more wire per stage could lose more.
- Power is computed at the typical corner only, without glitches.
