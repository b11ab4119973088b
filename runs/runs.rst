Runs
====

Each run that decided something has a record beside this table.

Front end
---------

Timing is at slow_1p08V_125C with 5% derates and the specification's uncertainties, in mode func,
on placement estimates with ideal clocks. Overflow is the global placer's density overflow. Area
is the standard-cell area of the placed design; the macros add 1,738,105 um2. ``synth-02`` records
the cell count by unit and the descriptor count.

=========  ===============  =========  =========  ==========  =========  ====  ===========
Run        Stage reached    WNS (ns)   TNS (ns)   Hold (ns)   Overflow   DRC   Area (um2)
=========  ===============  =========  =========  ==========  =========  ====  ===========
synth-01   synthesis        -2.67      -125.8     n/a         n/a        n/a   444,679
place-01   detail place     -10.13     -13.98     -0.48       0.099      n/a   562,221
place-02   detail place     +0.45      0.00       -0.45       0.099      n/a   562,399
early-01   early sign-off   n/a        n/a        n/a         n/a        n/a   562,399
equiv-01   equivalence      n/a        n/a        n/a         n/a        n/a   562,399
place-03   detail place     +0.30      0.00       -0.46       0.099      n/a   589,727
place-04   detail place     +0.30      0.00       -0.46       0.099      n/a   589,900
synth-02   synthesis        n/a        n/a        n/a         n/a        n/a   n/a
=========  ===============  =========  =========  ==========  =========  ====  ===========

Back end
--------

Each run that decided something has a record beside this table. Setup and
hold are the worst slacks in ns in functional mode, setup at the slow corner
and hold at the slow and the fast corner. Overflow counts gcell edges after
the last global route, markers the detailed router's last report, and area
is the standard-cell area in um2 without fill and decap. The layout of B1 to
B3 is an early placement of a stub netlist, the later runs are the design's
own placement. Figures marked * were taken with the timer unaware of the
extracted wires and are not the design's timing (backend_hold_sram.rst).
From B10 on they come from the open timer on the final DEF, with the
extraction scaled as sign-off scales it. R1 is the layout of C1's flow with the
kit's bond pads, the router's and the kit's fill, and the ECO stage, as
release 1.0 builds it. Its overflow (*) is the final congestion
report of the first global route; the incremental route after the antenna
repair prints no final count (``runs/release-1.0.rst``).

===  ==============  =========  =========  ================  ========  =========  =========  ======================
run  stage reached   setup      TNS        hold slow / fast  overflow  markers    area       record
===  ==============  =========  =========  ================  ========  =========  =========  ======================
B1   global route    stub       stub       stub              950       not run    807,194    backend_port_nets.rst
B2   detailed route  stub       stub       stub              0         44         not taken  backend_port_nets.rst
B3   detailed route  stub       stub       stub              0         1          880,601    backend_port_nets.rst
B4   finish          +1.28 *    0          -0.69 / -0.31 *   1         0          not taken  backend_hold_sram.rst
B5   finish          +1.46 *    0          -0.59 / -0.24 *   0         2          611,335    backend_hold_sram.rst
B6   finish          +1.57 *    0          -0.58 / -0.21 *   0         not taken  not taken  backend_hold_sram.rst
B7   finish          not taken  not taken  not taken         0         28         not taken  backend_hold_sram.rst
B8   finish          +1.49 *    0          +0.19 / +0.03 *   0         1          636,031    backend_hold_sram.rst
B9   GDS and views   +1.49 *    0          +0.19 / +0.03 *   0         1          636,031    backend_hold_sram.rst
B10  GDS and views   +0.72      0          +0.34 / +0.11     0         0          629,913    backend_clock_tree.rst
B11  GDS and views   +0.72      0          +0.34 / +0.11     0         0          613,113    backend_hold_sram.rst
B12  GDS and views   +0.99      0          +0.34 / +0.08     0         0          620,020    backend_gds.rst
C1   finish          +0.17      0          +0.40 / +0.14     0         0          622,782    output-01.rst
R1   GDS and views   +0.16      0          +0.38 / +0.13     0 *       0          622,782    release-1.0.rst
===  ==============  =========  =========  ================  ========  =========  =========  ======================

Sign-off
--------

Whole runs of ``signoff run signoff/espanola_dcc.toml`` and the ECO. Setup and hold are the worst
slacks in ns over every mode and corner, markers the DRC deck's count. rc1 to rc3 are clean runs of
``make ci``, ``make signoff`` and ``make views``: rc1 failed gatesim only, rc2 and rc3 gave SIGNOFF
PASS with the release bars, and rc3 is release 1.0.

===========  ==================  =========  ========  ========  =========  ======================
run          layout              setup      hold      overflow  markers    record
===========  ==================  =========  ========  ========  =========  ======================
signoff-01   41e0314             -4.12      -1.43     0         not read   signoff-01.rst
signoff-02   51b27c6 (B12)       -4.19      -1.42     0         12,642     signoff-02.rst
eco-01       B12 and flow/eco    -0.59      -0.048    0         not run    eco-01.rst
c1-timing2   C1 (5bdbbea)        +0.166     +0.137    0         not run    output-01.rst, hold-01.rst
fill-1       B12, bond pads      not run    not run   n/a       23         fill-01.rst
fill-2       B12, bond pads      not run    not run   n/a       0          fill-01.rst
rc1          R1 (bb06248)        +0.166     +0.137    0 *       0          release-1.0.rst
rc2          R1 (6f27a96)        +0.166     +0.137    0 *       0          release-1.0.rst
bench-m10    RTL and bench only  not run    not run   n/a       not run    release-1.0.rst
rc3          R1 (8bee953)        +0.166     +0.137    0 *       0          release-1.0.rst
===========  ==================  =========  ========  ========  =========  ======================

Release 1.1 ECO
---------------

Runs of the ECO on the rebuilt 1.0 database (``runs/eco-1.1.rst``) and of
``signoff/espanola_dcc_eco.toml``. Setup and hold are sign-off's worst slacks in ns over every mode
and corner; added, removed and rerouted are the frozen check's figures; markers the DRC deck's
count.

==========  =======  ============================  =========  ========  =====================  =======  ==================
run         commit   stage reached                 setup      hold      added/removed/nets     markers  record
==========  =======  ============================  =========  ========  =====================  =======  ==================
eco-a1      tree     ECO, frozen, slack            error      error     1,427 / 642 / 2,948    not run  eco-1.1.rst
eco-a2      tree     ECO, slack                    -0.493     +0.137    not run                not run  eco-1.1.rst
eco-a3      tree     ECO with repair, slack        -0.110     +0.137    not run                not run  eco-1.1.rst
eco-a4      tree     ECO, whole but function       +0.151 *   +0.137    1,427 / 642 / 2,889    0        eco-1.1.rst
eco-a5      tree     ECO, whole but function       +0.139     +0.137    1,688 / 937 / 3,396    0        eco-1.1.rst
eco-r1      e9ca274  whole sign-off, --record      +0.139     +0.137    1,688 / 937 / 3,396    0        eco-1.1.rst
rel11       7474ac3  whole sign-off, --release     +0.139     +0.137    1,688 / 937 / 3,396    0        release-1.1.rst
==========  =======  ============================  =========  ========  =====================  =======  ==================

eco-a1 to eco-a5 ran on the working tree before f496880, which holds the scripts of eco-a5.
eco-a4's setup (*) is that of a layout whose equivalence checks failed.


Release 1.2
-----------

Layouts of the main flow with 8 threads, and their sign-off runs. Power is the sustained workload's
``power_mw`` at the typical corner (an estimate). Setup and hold are sign-off's worst slacks in ns
over every mode and corner, or the flow's own final figures where marked with an asterisk. Area is the routed
standard-cell area in um2.

============  =======  ======================  =========  ========  =========  =======  ========  ==================
run           commit   stage reached           setup      hold      power mW   markers  area      record
============  =======  ======================  =========  ========  =========  =======  ========  ==================
r11-power     7474ac3  1.1 rebuilt, power      +0.139     +0.137    54.504     0        628,537   gating-01.rst
base          a4e03d7  GDS, power              +0.373 *   +0.117 *  53.758     not run  not kept  power-01.rst
G1            tree     GDS, power              +0.069 *   +0.133 *  37.505     not run  637,426   gating-01.rst
G2 (s1)       736c84f  whole sign-off          +0.097     +0.115    37.709     0        611,081   gating-01.rst
sig12         7de04f9  whole, --record         +0.097     +0.115    37.709     0        611,081   release-1.2.rst
rel12         6f159b7  whole, --release        +0.097     +0.115    37.709     0        611,081   release-1.2.rst
============  =======  ======================  =========  ========  =========  =======  ========  ==================

G1 ran on the working tree between 44c7b5f's parent and 44c7b5f, with every gated register's own
load enable kept. r11-power's timing and markers are those of run rel11 on the same layout. sig12
and rel12 are ``make signoff`` on the same design, sig12 on the working build with
``SIGNOFF_RECORD=--record`` and rel12 from a clean clone with the release bars; both gave SIGNOFF
PASS and the same final DEF and GDS.


Release 1.3
-----------

Layouts of the main flow with 8 threads and their sign-off runs, as for release 1.2. S1 to S4 ran on
the working tree of the spare-cell stage; S4 is the layout of commit dded74e and every later one.
Area is the routed standard-cell area in um2, spare cells included.

============  =======  ======================  =========  ========  =========  =======  ========  ==================
run           commit   stage reached           setup      hold      power mW   markers  area      record
============  =======  ======================  =========  ========  =========  =======  ========  ==================
S1            tree     detailed placement      stopped    stopped   not run    not run  not kept  spares-01.rst
S2            tree     detailed placement      not run    not run   not run    not run  not kept  spares-02.rst
S3            tree     GDS, slack              +0.050     +0.117    not run    not run  not kept  spares-03.rst
S4            tree     GDS, slack              +0.036     +0.129    not run    not run  631,649   spares-04.rst
w13           83550c5  whole, --release        +0.036     +0.129    37.973     0        631,649   release-1.3.rst
extra13       83550c5  drc with extra rules    n/a        n/a       n/a        0        631,649   drc-extra-01.rst
antenna13     83550c5  kit antenna deck        n/a        n/a       n/a        0        631,649   drc-extra-01.rst
sig13         a0cdf10  whole, --record         +0.036     +0.129    37.973     0        631,649   release-1.3.rst
rel13         c5ce393  whole, --release        +0.036     +0.129    37.973     0        631,649   release-1.3.rst
============  =======  ======================  =========  ========  =========  =======  ========  ==================

S4's slack comes from the sign-off run spares-2. S1 stopped at the flow's constraint check: a spare
gate with a tied enable left 110 flops without a clock. w13 is ``make signoff
SIGNOFF_BARS=--release`` on the working build, whose only failure was the record of the cell area,
which the spares had raised; sig13 recorded the new figures on the same layout. extra13 ran the
kit's extra DRC rules on the same GDS, and antenna13 the kit's antenna deck by the kit's DRC runner.
gates-equiv-01 is the gate proof, which runs on the RTL alone.


Release 1.4
-----------

The metal-only change on 1.3's database (``runs/eco-1.4.rst``) and the sign-off runs of
``signoff/espanola_dcc_eco.toml``. Setup and hold are sign-off's worst slacks in ns over every mode
and corner, or the stage's own count where a run stopped before sign-off. Nets are the nets whose
wires changed, as the frozen check counts them (the fill counts as one), and markers the DRC deck's
count. No run added, removed, moved or resized a cell.

============  =======  ======================  =========  ========  =========  =====  =======  ==================
run           commit   stage reached           setup      hold      power mW   nets   markers  record
============  =======  ======================  =========  ========  =========  =====  =======  ==================
eco14-a1      tree     metal stage             not run    not run   not run    35     not run  eco-1.4.rst
eco14-a2      tree     metal stage             not run    not run   not run    40     not run  eco-1.4.rst
eco14-a3      tree     metal stage             not run    not run   not run    35     not run  eco-1.4.rst
eco14-a4      tree     sign-off but function   +0.036     +0.129    not run    36     0        eco-1.4.rst
extra14       d05cb49  drc with extra rules    n/a        n/a       n/a        n/a    0        release-1.4.rst
antenna14     d05cb49  kit antenna deck        n/a        n/a       n/a        n/a    0        release-1.4.rst
sig14         ce62fc3  whole, --record         +0.036     +0.129    37.985     36     0        release-1.4.rst
rel14         1262c39  whole, --release        +0.036     +0.129    37.985     36     0        release-1.4.rst
============  =======  ======================  =========  ========  =========  =====  =======  ==================

eco14-a1 to eco14-a3 ran in a scratch folder on the working tree before d05cb49, and their net
counts are the stage's own (eco14-a3 wrote its DEF under a wrong name). eco14-a4 ran the scripts of d05cb49 with a bound of 35 nets, and its layout is the one
of every later run. extra14 and antenna14 read its GDS. sig14 ran on the working build, rel14 on a clean
clone, with the same DEF and GDS.

Speed grade 110.22 MHz
----------------------

Layouts of the main flow with the 1.4 RTL and the functional constraints at 9.072 ns, 8 threads,
each signed off at both core periods on the same layout. Setup is sign-off's worst over every mode
and corner at 9.072 ns and at 9.98 ns, hold the worst at either (hold does not depend on the core
period here). Power is the sustained workload's at each period, markers the DRC deck's count, and
area the routed standard-cell area in um2.

============  =======  ======================  =================  ========  =================  =======  ========  ==============
run           commit   stage reached           setup 9.072/9.98   hold      power mW           markers  area      record
============  =======  ======================  =================  ========  =================  =======  ========  ==============
spd-a         df6ffa1  GDS, timing             +0.006 / +0.416    -0.030    not run            not run  not kept  speed-01.rst
spd-b         f2a822d  GDS, timing             +0.322 / +0.466    +0.117    not run            not run  635,260   speed-01.rst
spd-b-ld      f2a822d  logic, layout, decks    n/a                n/a       not run            0        635,260   speed-01.rst
sig23         1c2098a  whole, both grades      +0.322 / +0.466    +0.117    40.92 / 38.22      0        635,260   speed-01.rst
ci23          1c2098a  clean clone, .ci/run    n/a                n/a       n/a                n/a      n/a       speed-01.rst
extra23       1c2098a  drc with extra rules    n/a                n/a       n/a                0        635,260   speed-01.rst
antenna23     1c2098a  kit antenna deck        n/a                n/a       n/a                0        635,260   speed-01.rst
============  =======  ======================  =================  ========  =================  =======  ========  ==============

spd-b-ld ran every check of the 110.22 MHz configuration that needs no bench (size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, drc, lvs), all passed.

sig23 is ``make signoff SIGNOFF_RECORD=--record`` on the working build of 1c2098a, whose layout is
spd-b's (the same final DEF, a77afb91...): SIGNOFF PASS for both configurations, then the shift
workload's drop and every own check. ci23 ran ``.ci/run`` on a clean clone of 1c2098a with an empty
``build/`` and HOME, beside sig23, and passed in 18 minutes.
extra23 and antenna23 read sig23's GDS.

Release 2.0
-----------

Layouts of the main flow once it reads sign-off's Liberty files, with the 1.4 RTL and the functional
constraints at 9.072 ns, 8 threads, each signed off at both core periods on the same layout. The
columns are those of the table above. timer-a is no layout: it timed spd-b's final DEF in the
flow's final timer, once with the kit's cells and once with sign-off's files.

============  =======  ======================  =================  ========  =================  =======  ========  ==============
run           commit   stage reached           setup 9.072/9.98   hold      power mW           markers  area      record
============  =======  ======================  =================  ========  =================  =======  ========  ==============
timer-a       1d84010  timing of spd-b         -0.035 / n/a       n/a       n/a                n/a      635,260   speed-02.rst
align-a       working  GDS, timing             +0.050 / +0.301    +0.109    not run            not run  not kept  speed-02.rst
align-b       d380be9  GDS, timing             +0.245 / +0.303    +0.106    not run            not run  625,894   speed-02.rst
sig26         d380be9  whole, both grades      +0.245 / +0.303    +0.106    40.55 / 37.86      0        625,894   speed-02.rst
extra26       d380be9  drc with extra rules    n/a                n/a       n/a                0        625,894   release-2.0.rst
antenna26     d380be9  kit antenna deck        n/a                n/a       n/a                0        625,894   release-2.0.rst
strict26      d380be9  stricter antenna deck   n/a                n/a       n/a                0        625,894   release-2.0.rst
rel20         e483e2c  clean release run       +0.245 / +0.303    +0.106    40.55 / 37.86      0        625,894   release-2.0.rst
============  =======  ======================  =================  ========  =================  =======  ========  ==============

timer-a's setup is the flow's own reading with the kit's cells; sign-off read +0.322 ns on the same
DEF. align-a, on an uncommitted working tree between 1d84010 and 6984597, read the platform's view
of the 1024x64 SRAM and failed sign-off's ``electrical`` check on 28 bank outputs. sig26 is ``make
signoff SIGNOFF_RECORD=--record`` on the working build of d380be9, whose layout is align-b's (final
DEF d1f2fffa...): SIGNOFF PASS for both configurations, then the shift workload's drop and every own
check.
extra26, antenna26 and strict26 read sig26's GDS. rel20 is the release run of 2.0 from a clean
clone: ``.ci/run``, ``make signoff SIGNOFF_BARS=--release`` and ``make views``, with the same final
DEF and GDS as sig26.

Release 2.1
-----------

Layouts of the main flow with the packer's CRC update rebuilt (``runs/speed-03.rst``), the
functional constraints at 9.072 ns and 8 threads, signed off at both core periods. Setup and hold
are sign-off's figures; kit20 and kit21 are the timing stage with the kit's revision 0.1.4 of the
cells, whose setup is at 9.072 ns and whose hold is at the fast corner.

============  =======  ======================  =================  ========  =================  =======  ========  ==============
run           commit   stage reached           setup 9.072/9.98   hold      power mW           markers  area      record
============  =======  ======================  =================  ========  =================  =======  ========  ==============
kit20         e483e2c  0.1.4 timing of rel20   -0.232 / n/a       +0.066    n/a                n/a      625,894   speed-03.rst
crc-a         f77d6ef  GDS, timing             +0.410 / +0.496    +0.115    not run            not run  618,828   speed-03.rst
sig27         f77d6ef  whole, both grades      +0.410 / +0.496    +0.115    40.60 / 37.90      0        618,828   speed-03.rst
kit21         f77d6ef  0.1.4 timing of crc-a   +0.293 / n/a       +0.088    n/a                n/a      618,828   speed-03.rst
extra27       f77d6ef  drc with extra rules    n/a                n/a       n/a                0        618,828   release-2.1.rst
antenna27     f77d6ef  kit antenna deck        n/a                n/a       n/a                0        618,828   release-2.1.rst
strict27      f77d6ef  stricter antenna deck   n/a                n/a       n/a                0        618,828   release-2.1.rst
rel21         c1f1577  clean release run       +0.410 / +0.496    +0.115    40.60 / 37.90      0        618,828   release-2.1.rst
============  =======  ======================  =================  ========  =================  =======  ========  ==============

sig27 is ``make signoff SIGNOFF_RECORD=--record`` on the working build of f77d6ef, whose layout is
crc-a (final DEF d7e4e186..., GDS be522521...): SIGNOFF PASS for both configurations, then the
shift workload's drop and the own checks. Its own checks ran from later commits of the same
layout, so they include the timing stage (kit21) and the packer's proof and comparison.
extra27, antenna27 and strict27 read sig27's GDS. rel21 is the release run of 2.1 from a clean
clone: ``.ci/run``, ``make signoff SIGNOFF_BARS=--release`` and ``make views``, with the same final
DEF and GDS as sig27.

Release 3.0
-----------

Layouts of the main flow with the memory self-test (``runs/mbist-01.rst``), the functional
constraints at 9.072 ns and 8 threads, signed off at both core periods. rel21gr and nohold stop at
global route, so their setup is the router's estimate at 9.072 ns, and their power and markers
column gives the tracks over capacity after repair. kit30 is the timing stage with the kit's
revision 0.1.4 of the cells.

============  =======  ======================  =================  ========  =================  =======  ========  ==============
run           commit   stage reached           setup 9.072/9.98   hold      power mW           markers  area      record
============  =======  ======================  =================  ========  =================  =======  ========  ==============
rel21gr       c1f1577  global route            +0.31 / n/a        n/a       1 track over       n/a      n/a       mbist-01.rst
mbist-a       918a383  GDS, timing             +0.05 / n/a        +0.11     not run            0        694,055   mbist-01.rst
mbist01       918a383  whole, both grades      +0.053 / +0.235    +0.113    bench of 2.1       0        694,055   mbist-01.rst
nohold        918a383  global route            +0.31 / n/a        n/a       560 tracks over    n/a      n/a       mbist-01.rst
kit30         918a383  0.1.4 timing, mbist-a   -0.114 / n/a       +0.110    n/a                n/a      694,055   mbist-01.rst
sig30         911fa39  whole, both grades      +0.053 / +0.235    +0.113    43.64 / 40.70      0        694,055   mbist-01.rst
mbist_power   911fa39  self-test drop, 110.22  n/a                n/a       80.11, 0.574%      n/a      694,055   mbist-01.rst
shift30       911fa39  shift drop              n/a                n/a       21.93, 0.164%      n/a      694,055   mbist-01.rst
fp30          1266b35  global route            +0.36 / n/a        +0.10     0 tracks over      n/a      n/a       floorplan-30.rst
paths-a       918a383  GDS, timing             +0.369 / n/a       +0.128    n/a                n/a      n/a       paths-30.rst
c1            f542f53  GDS, timing             +0.09 / n/a        +0.12     1 track over       n/a      n/a       mbist-02.rst
pw100         f542f53  power and drop, c1      n/a                n/a       38.45 at 100.2     n/a      n/a       mbist-02.rst
c2            e6e1df3  GDS, sign-off slack     +0.181 / n/a       +0.129    0 tracks over      n/a      n/a       mbist-02.rst
pw110         e6e1df3  power and drop, c2      n/a                n/a       40.94 at 110.22    n/a      n/a       mbist-02.rst
c3            eb55f93  GDS, timing             +0.47 / n/a        +0.13     0 tracks over      n/a      n/a       mbist-02.rst
c4            c568f5f  GDS, sign-off slack     +0.140 / n/a       +0.114    0 tracks over      n/a      n/a       mbist-02.rst
kit-c4        c568f5f  0.1.4 timing, c4        +0.112 / n/a       +0.110    n/a                n/a      n/a       mbist-02.rst
extra30       c568f5f  drc with extra rules    n/a                n/a       n/a                0        n/a       release-3.0.rst
antenna30     c568f5f  kit antenna deck        n/a                n/a       n/a                0        n/a       release-3.0.rst
strict30      c568f5f  stricter antenna deck   n/a                n/a       n/a                0        n/a       release-3.0.rst
rec100        c568f5f  whole, 100.2, recorded  n/a / +0.140       +0.114    38.37              0        703,722   release-3.0.rst
rec110        c568f5f  whole, 110.22, record   +0.140 / n/a       +0.114    41.08              0        703,722   release-3.0.rst
shift31       c568f5f  shift drop              n/a                n/a       21.47, 0.144%      n/a      703,722   release-3.0.rst
mbist31       c568f5f  self-test drop, 110.22  n/a                n/a       80.76, 0.508%      n/a      703,722   release-3.0.rst
own-c4        9cb49b2  own checks, c4          +0.112 (0.1.4)     +0.110    n/a                n/a      703,722   release-3.0.rst
alone100      c568f5f  bench alone, 9.98       n/a                n/a       31.4 s             n/a      n/a       release-3.0.rst
alone110      c568f5f  bench alone, 9.072      n/a                n/a       48.7 s, 35.6 s     n/a      n/a       release-3.0.rst
rel30         c4663a8  release, both grades    +0.140 / +0.140    +0.114    41.08 / 38.37      0        703,722   release-3.0.rst
cdc_before    c4663a8  crossings, 3.0 rebuilt  n/a                n/a       192 unlisted       n/a      703,722   release-3.1.rst
3.1-a         3ee020b  global route            -42.27 / n/a       n/a       0 tracks over      n/a      n/a       release-3.1.rst
pre100        5ff4d9c  whole, 100.2, 3.1-b     n/a / +0.595       +0.118    38.60              1        707,213   release-3.1.rst
3.1-c         66940b4  GDS, sign-off slack     +0.322 / +0.595    +0.118    0 tracks over      0        707,233   release-3.1.rst
sig100-31c    2407e7c  whole, 100.2, recorded  n/a / +0.595       +0.118    38.60              0        707,233   release-3.1.rst
sig110-31c    2407e7c  whole, 110.22, record   +0.322 / n/a       +0.118    41.33              0        707,233   release-3.1.rst
shift-31c     2407e7c  shift drop              n/a                n/a       21.21, 0.147%      n/a      707,233   release-3.1.rst
mbist-31c     2407e7c  self-test drop, 110.22  n/a                n/a       80.61, 0.498%      n/a      707,233   release-3.1.rst
own-31c       2407e7c  own checks, 3.1-c       +0.220 (0.1.4)     +0.079    n/a                n/a      707,233   release-3.1.rst
ci-31         2407e7c  CI, clean clone         n/a                n/a       25.4 min           n/a      n/a       release-3.1.rst
extra-31c     2407e7c  drc with extra rules    n/a                n/a       n/a                0        n/a       release-3.1.rst
views-31c     828b33e  views, 3.1-c            n/a                n/a       models failed      n/a      n/a       release-3.1.rst
3.1-d         200beda  GDS, sign-off slack     +0.425 / +0.610    +0.128    0 tracks over      0        708,222   release-3.1.rst
rec100-31     200beda  whole, 100.2, recorded  n/a / +0.610       +0.128    38.69              0        708,222   release-3.1.rst
rec110-31     200beda  whole, 110.22, record   +0.425 / n/a       +0.128    41.42              0        708,222   release-3.1.rst
shift-31      200beda  shift drop              n/a                n/a       21.19, 0.154%      n/a      708,222   release-3.1.rst
mbist-31      200beda  self-test drop, 110.22  n/a                n/a       80.65, 0.501%      n/a      708,222   release-3.1.rst
own-31        200beda  own checks, 3.1-d       +0.348 (0.1.4)     +0.085    n/a                n/a      708,222   release-3.1.rst
views-31      200beda  views, 3.1-d            n/a                n/a       checks pass        n/a      n/a       release-3.1.rst
extra-31      200beda  drc with extra rules    n/a                n/a       n/a                0        n/a       release-3.1.rst
antenna-31    200beda  kit antenna deck        n/a                n/a       n/a                0        n/a       release-3.1.rst
strict-31     200beda  stricter antenna deck   n/a                n/a       n/a                0        n/a       release-3.1.rst
ci-31d        4e9d016  CI, clean clone         n/a                n/a       22.3 min           n/a      n/a       release-3.1.rst
============  =======  ======================  =================  ========  =================  =======  ========  ==============

mbist-a (final DEF 8e8c7edd..., GDS ef55a444...) left 165 tracks over capacity after the router's
repair, all in the gap between the bank pairs. mbist01 read the layout with the bench of release
2.1, which failed on ``ID``, so the bench, coverage, mutants, gate-level runs and power did not run.
sig30 read it again with the bench of the current interface: OPEN at both grades, with the die
area as the one listed miss, and ``runs/signoff.csv`` holds its figures. nohold is the same netlist
placed without holding the test's registers. mbist_power and shift30 (``build/signoff/shift_power30``)
give the power and the static drop of the full self-test pass and of the shift workload.

fp30 and paths-a tried the floorplan and the clock tree from mbist-a's databases. c1 to c4 are the
layouts of the second step, built from clean folders (``runs/mbist-02.rst``), and c4 is the release
layout (final DEF dd4a8db4..., GDS e475ec92...). rec100 and rec110 read it with ``--record`` on a
clean clone of c568f5f, SIGNOFF PASS at both grades, and wrote ``runs/signoff.csv``. shift31 and
mbist31 give the drop of the shift and self-test workloads, extra30, antenna30 and strict30 the
kit's extra decks on the same GDS, own-c4 the project's own checks and alone100 and alone110 the
bench's time by sign-off's count with no other job on the machine. rel30 is the release run of
c4663a8 from a clean clone: SIGNOFF PASS at both grades with the release bars, and the same DEF and
GDS as c4.

cdc_before is sign-off's crossings check on a rebuild of release 3.0 (final DEF equal to c4's)
without the static entry of ``LINK_TIMEOUT``. 3.1-a to 3.1-d are the layouts of release 3.1
(``runs/release-3.1.rst``): 3.1-a was stopped at detailed routing for the clear of ``frame_blocked``
at -42.27 ns, and pre100 read 3.1-b whole, with the bench of 3.0, and failed on 18 scan-enable pins'
slew and one Metal2 spacing fault (the DRC column), which the ECO stage of 3.1-c mends. sig100-31c
and sig110-31c read 3.1-c whole with ``--record`` (SIGNOFF PASS at both grades), shift-31c and
mbist-31c the drop of the other two workloads, own-31c the own checks, extra-31c the extra DRC rules
and ci-31 ``.ci/run`` on a clean clone beside those runs. views-31c failed the timing models' check,
whose fix in the constraints gives 3.1-d. rec100-31 and rec110-31 are the whole sign-offs of 3.1-d
with ``--record`` (SIGNOFF PASS at both grades), and the other rows of 200beda read 3.1-d.
