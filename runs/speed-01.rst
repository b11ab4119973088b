speed-01: the 110.22 MHz baseline and its path classes
======================================================

The main line with the 1.4 RTL was laid out by the flow with the functional constraints at
``CORE_PERIOD=9.072``, and the final DEF of each layout was timed by sign-off's timing checks with
both configurations: ``signoff/espanola_dcc_110.toml`` (9.072 ns) and ``signoff/espanola_dcc.toml``
(9.98 ns), each with ``--only timing`` and an ``--out`` of its own. Layout spd-a is the flow of
commit df6ffa1 as it stood, spd-b adds the scan-in gate of commit f2a822d. Both ran from
synthesis (spd-b from the scan stitching on) with 8 threads on the 1.3 floorplan, die and pads.
The tables come from ``scripts/slack_table.py`` on the runs' ``report.json`` and from
``scripts/path_classes.py`` on sign-off's own timing table (``timing/func/slow_1p08V_125C/sta.tsv``).

Baseline
--------

spd-a met setup in every mode at both periods, with +0.006 ns at 110.22 MHz, and missed hold in
shift and capture at the typical and fast corners, the same at both periods::

    setup/func/slow_1p08V_125C: 0.006283 ns (at least 0), lnk_d[0] to spare_g0000_sdfrbp_1_0/SCD
    fail hold/shift/typ_1p20V_25C: -0.029662 ns (at least 0), lnk_d[4] to u_core.u_regs.bad_count[28]$_DFFE_PN0P_/SCD
    fail hold/shift/fast_1p32V_m40C: -0.023048 ns (at least 0), lnk_d[4] to u_core.u_regs.bad_count[28]$_DFFE_PN0P_/SCD

Both are the first flops of chains 0 and 2, which start on a core-clock flop. The chain's scan-in
``lnk_d[2c]`` is a link data pin in func, so its path to the first scan input is a link-to-core
crossing, bounded to one core period from the link clock's edge. After the 5.6 ns input delay,
9.072 ns leaves 3.47 ns for the pad, the wire and the flop's setup. In shift the tester's input has
no minimum delay, so the same wire needs delay for hold. A hold buffer there would have taken the
setup slack, and the flow's repair left the path at -0.08 ns in its own timer. The cause is that the
scan-in reaches a register outside shift at all, so the fix is structural and needs no exception.

Layout-only fix: scan-in gate
-----------------------------

The scan stitching now puts ``scan_in_gate_<c>`` (``sg13g2_and2_1``) between ``lnk_d[2c]`` and the
first scan input, with ``scan_en`` on its other input, placed at the chain's first flop. In func
and capture the scan input is then a constant, and in shift the gate's delay serves the hold. The
layout check (``scripts/check_layout.py``) and the chain tracer follow the gate, and the chain,
scan shift and four-state checks passed on the spd-b netlist.

spd-b met setup and hold in every mode at every corner at both periods. Timing groups of sign-off
(parasitics, corners, slack, clocks, electrical, sdc, constrained, exceptions) all passed::

    espanola_dcc_110  figures: period_ns=9.072 setup_slack_ns=0.32179 hold_slack_ns=0.1171
    espanola_dcc      figures: period_ns=9.98 setup_slack_ns=0.46558 hold_slack_ns=0.1171

The other checks of the 110.22 MHz configuration that need no bench ran on spd-b in run
spd-b-ld and passed: size (22,979 cells synthesized), equiv, rtl, structure, crossings, placement,
macros, grid, routing, antenna, drc (1,085 s) and lvs. The cell area is 635,260 um2 against
631,649 in release 1.3, with the flags and the 16 scan-in gates.

Slack by mode and corner
------------------------

Sign-off's worst slack in ns, at 9.98 and 9.072 ns of core period, on spd-a and spd-b. Shift and
capture do not depend on the core period (test clock 10 ns, shift 40 ns), so their columns are
equal at both periods.

=======  ======  ===============  ===============  ==========  ==========  ==================
mode     corner  setup spd-a      setup spd-b      hold spd-a  hold spd-b  output setup spd-b
                 9.98 / 9.072     9.98 / 9.072     both        both        9.98 / 9.072
=======  ======  ===============  ===============  ==========  ==========  ==================
func     slow    +0.914 / +0.006  +1.280 / +0.399  +0.386      +0.388      +1.175 / +0.322
func     typ     +2.201 / +1.293  +4.380 / +3.607  +0.220      +0.221      +1.211 / +0.357
func     fast    +2.956 / +2.048  +4.715 / +4.288  +0.122      +0.117      +1.224 / +0.371
shift    slow    +0.416           +0.466           +0.015      +0.388      +0.719
shift    typ     +3.742           +3.688           -0.030      +0.221      +3.422
shift    fast    +3.752           +3.772           -0.023      +0.117      +4.757
capture  slow    +1.063           +1.299           +0.015      +0.388      +0.719
capture  typ     +3.406           +3.290           -0.030      +0.221      +3.422
capture  fast    +3.898           +3.811           -0.023      +0.117      +4.757
=======  ======  ===============  ===============  ==========  ==========  ==================

Output hold is at least +1.75 ns in every mode. On spd-b, recovery is at least +1.418 ns (func,
slow, 9.072 ns) and removal at least +0.276 ns, and pulse width at least +3.617 ns.

Path classes at 110.22 MHz
--------------------------

Worst setup slack of each class in func at the slow corner, from sign-off's timing table. The
budget is what the period leaves the class for wire, skew and logic after its fixed parts.

=============================  =========  =============================================  ======  ======  ======  ======
class                          endpoints  budget at 9.072 ns                             spd-a   spd-b   spd-a   spd-b
                                                                                         9.072   9.072   9.98    9.98
=============================  =========  =============================================  ======  ======  ======  ======
output registers to the pins   18         0.53 ns of lag behind the falling ``out_clk``  +0.217  +0.322  +1.070  +1.175
packer's CRC and pointer loop  1,820      8.4 ns, the period less uncertainty and setup  +0.498  +0.399  +1.379  +1.280
bank reads to their registers  256        0.6 ns of wire and skew after 1.05 x 7.58 ns   +0.163  +0.399  +1.044  +1.280
                                          of clock to output, uncertainty and setup
staging reads                  128        1.4 ns after 1.05 x 6.86 ns                    +0.904  +0.819  +1.785  +1.700
multiply-compare               404        8.4 ns                                         +1.140  +1.199  +2.020  +2.079
coefficient reads              32         1.6 ns after 1.05 x 6.69 ns                    +1.476  +1.312  +2.357  +2.192
framer                         200        8.4 ns                                         +1.562  +1.458  +2.442  +2.338
register file                  553        8.4 ns                                         +1.953  +1.864  +2.833  +2.745
reset release (recovery)       2,496      one period from the synchronizer               +2.271  +1.418  +3.152  +2.299
bank mux and bank inputs       308        one period from ``bank_q`` or the packer       +3.111  +3.466  +3.992  +4.346
crossings' bounds              688        one core period, clock latency ignored         +3.447  +3.562  +4.355  +4.470
func-mode scan data            5,794      one period, for a chain head after the         +0.006  +6.363  +0.914  +7.244
                                          5.6 ns input delay
=============================  =========  =============================================  ======  ======  ======  ======

The worst paths of spd-b at 110.22 MHz are ``u_framer.out_d[7]`` to ``out_d[7]``, ``u_pack.word_valid``
to ``u_pack.crc_state[45]`` through 26 XOR levels of the CRC, and ``u_bank2`` ``A_DOUT[30]`` to
``u_evbuf.bank_q[158]``. The bank mux, which reads the registers at the macro pins a cycle later,
has 3.5 ns to spare, and the chain heads left the critical list altogether.

Plan
----

Every class meets at 110.22 MHz on spd-b with at least +0.32 ns, so the plan needs no RTL change.
The three thinnest classes are held as built: the port registers and the divider at their pads,
the bank registers at the macro pins, and the CRC loop inside the packer's placement. If a later
layout loses that margin, the order of work is the packer's CRC (the flow's own timer, which reads
the loop 0.43 ns slower than sign-off, already repairs it), then the macros' clock arrival against
their capture registers, then the port registers' skew, which the 0.6 ns core skew limit bounds.

What was not done: the macros' clock arrival was not moved, and no register was placed by hand,
since neither class needs it. Hold at the typical corner is not repaired by the flow (it repairs
the slow and the fast corner), and spd-a's miss was at typical first, so typical hold stays a
sign-off-only figure. The flow's own final timer disagrees with sign-off by about 0.4 ns on the CRC
loop (its libraries and extraction differ), so its figures are not used for closure.

Sign-off of both grades
-----------------------

Run sig23 (``make signoff SIGNOFF_RECORD=--record`` on the working build of commit 1c2098a, with
the bench at both periods) rebuilt nothing, so it signed off spd-b's layout (final DEF sha256
a77afb91..., GDS 5f66cbfe...)::

    SIGNOFF PASS espanola_dcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS espanola_dcc_110: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ===================  ===================
figure                                   100.2 MHz            110.22 MHz
=======================================  ===================  ===================
setup, worst mode and corner             +0.466 ns            +0.322 ns
hold                                     +0.117 ns            +0.117 ns
sustained workload's power (typical)     38.22 mW             40.92 mW
clock power                              5.26 mW              5.61 mW
pad power                                17.14 mW             18.87 mW
static IR drop, sustained run            0.226% (2.71 mV)     0.244% (2.93 mV)
coverage, lines and branches             99.82%, 99.82%       100%, 100%
mutants, all and control                 29 of 30, 19 of 20   29 of 30, 19 of 20
bench runs on the RTL, summed            38.4 s               31.4 s
=======================================  ===================  ===================

The shift workload's drop at its own power (19.9 mW) was 0.144%. The own checks passed: chains 363
to 364, scan shift simulation, four-state checks of the RTL and netlists, core skew 0.458 ns, hold
buffers 3.94%, routed utilization 57.82% and the gate proof. The power of release 1.4 at 100.2 MHz
was 37.985 mW; the 16 scan-in gates and the new layout add 0.24 mW.

On the same GDS the kit's extra DRC rules (run extra23, ``signoff run
signoff/espanola_dcc_110.toml -D decks=extra --only drc``) ran 863 rules with no marker in 1,263 s,
and the kit's antenna deck (run antenna23, the kit's DRC runner with ``--antenna_only``) passed with
no marker in 501 s.

