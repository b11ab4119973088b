mbist-02: closing the memory self-test's layout
===============================================

Layout mbist-a (``runs/mbist-01.rst``) left four misses that the layout decides: the diagnostic's
configuration timed across the core into a bank group's fail flag, the sustained power 7.4% above
release 2.1 with the test idle, 165 tracks over capacity at global route, and five path classes of
``runs/speed-03.rst`` below rel21. Four layouts, c1 to c4, were built by the flow from clean build
folders with 8 threads at ``CORE_PERIOD=9.072``, each from the commit named below, and read with
sign-off's checks where the table says so. The floorplan and clock-tree steps were first tried on
mbist-a's databases, in ``runs/floorplan-30.rst`` and ``runs/paths-30.rst``.

Changes
-------

======  ========  =====================================================================================
layout  commit    change against the layout before
======  ========  =====================================================================================
c1      f542f53   RTL: the diagnostic copy in each group, the controller's and groups' clock gates, the
                  BIST controls resting low between runs. Floorplan: the gap between the bank pairs kept
                  free of cells, ``u_coef`` 30 um west (``runs/floorplan-30.rst``)
c2      e6e1df3   RTL: each group compares in registered slices of 16 lanes. Placement: the controller's
                  target moved off ``u_coef``
c3      eb55f93   clock tree: the scan-group gates held, useful skew for the read registers and the
                  ``out_clk`` divider (``runs/paths-30.rst``)
c4      c568f5f   placement: each staging read register held in front of its output pin
======  ========  =====================================================================================

Power with the test idle
------------------------

The split of mbist-01 put 1.22 mW in the test's registers, which were clocked in every cycle, and
0.60 mW at the macros. The Liberty of every macro charges a clock edge with ``MEN`` low whenever the
port's ``WEN`` or ``REN`` is high (0.496 pJ for a write enable, 0.436 pJ for a read enable). In
mbist-a the idle operation is a write, so each bank's and the coefficient macro's ``BIST_WEN`` rested
high, and the staging wrapper tied ``A_BIST_WEN`` and ``B_BIST_REN`` high, which made about 50 uW a
port at 100.2 MHz. A gate on staging port A's ``A_BIST_CLK``, in the first plan, would have saved
nothing, since that pin's charge comes from the controls and not from the clock. In c1 the controls
rest low and the test's registers are clocked only from a start to the end of a run.

=====================================  ============  ============  ============
sustained power (mW), typical corner   rel21         mbist-a       c1 / c2
=====================================  ============  ============  ============
100.2 MHz                              37.90         40.70         38.45 (c1)
110.22 MHz                             40.60         43.64         40.94 (c2)
against rel21                          --            +7.4%, +7.5%  +1.4%, +0.8%
=====================================  ============  ============  ============

Both were read with ``signoff run CONFIG --only grid,power,ir`` on the layout (runs pw100 on c1 and
pw110 on c2), with the bench's workload on that layout's netlist. The limit is 2% above rel21. On the release layout (c4,
run rec100) ``scripts/power_table.py`` splits the 100.2 MHz figure by kind against rel21 and
mbist-a:

=================================  =======  =======  =======
power at 100.2 MHz (mW)            rel21    mbist-a  c4
=================================  =======  =======  =======
total                              37.90    40.70    38.37
clock tree buffers and inverters   4.82     5.52     5.05
flops                              10.30    11.56    10.32
the test's flops, of those         --       1.22     0.003
hold and repair buffers            1.10     1.26     1.27
other logic                        1.02     1.11     1.08
macros                             3.19     3.79     3.19
pads                               17.14    17.13    17.14
=================================  =======  =======  =======

The test's 360 flops hold through the whole workload, and the macros draw what they drew in rel21.
What remains of the rise, 0.47 mW, is the clock tree of the larger core (0.23 mW) and the hold
buffers at the BIST pins and other repairs (0.18 mW).

The fail flags
--------------

With the copy, no path from the register file ends at a fail flag. In c1 the worst path of the test
logic moved inside the bank group: from ``background_output[1]`` through the expected word, the
compare and the OR tree of 64 lanes into ``fail[0]``, +0.09 ns at 9.072 ns by the flow's final timing::

    0.09 u_core.g_mbist_bank[1].u_mbist_bank.background_output[1] u_core.g_mbist_bank[1].u_mbist_bank.fail[0]

The compare cells of the bank groups had stood in the gap between the bank pairs, which c1 keeps
free. They now stand at both channel mouths, 900 um apart (x = 1,467 and 2,403 um), because the
64 read lanes of a bank span its whole edge, so the OR tree crossed the bank with weak drivers. c2
compares each slice of 16 lanes and registers it where its lanes lie, and sets the flag from the
slices one cycle later. The last flag is then set at the edge on which ``BIST_EN`` falls, inside
the gate's window, and the run stays 70 N + 9 cycles (the fault check runs every case at its count).
By sign-off in c2 the test logic's worst path is +0.778 ns, a slice register of ``g_mbist_bank[1]``.

Global routing
--------------

The gap kept free took mbist-a's 165 tracks to 0 in ``runs/floorplan-30.rst``, but c1's new netlist
left 1 track on 1 edge, in the corridor east of ``u_coef`` (1,245.6, 1,389.6 um) among the nets of
the controller (``op_address``, ``cycles``), ``cfg_diag_address`` and ``u_zs.coefficient``. The
controller's target, the middle of the seven groups, fell on ``u_coef``. From c2 it stands on the
macro's west side, where the corridor is half used, and c2, c3 and c4 route with no edge over
capacity and write no congestion report.

Classes
-------

The classes of ``runs/speed-03.rst`` at 110.22 MHz, func, slow corner, by sign-off's slack check
(``--only parasitics,slack``, runs slack110 of c2 and c4, with ``scripts/path_classes.py``):

==================  ========  ========  ========  ========
class               rel21     mbist-a   c2        c4
==================  ========  ========  ========  ========
bank reads          +0.479    +0.290    +0.181    +0.479
output registers    +0.410    +0.322    +0.704    +0.839
staging reads       +0.931    +0.688    +0.749    +1.490
packer              +1.490    +0.840    +0.605    +1.546
multiply-compare    +0.832    +1.135    +1.046    +1.102
coefficient reads   +1.563    +1.365    +1.619    +1.647
memory self-test    --        +0.053    +0.778    +0.963
==================  ========  ========  ========  ========

c2 kept the clock tree of mbist-a, in which the tree stage moved the four core group gates up to
1.3 mm from the clock trunk and the macro clocks lost their lead over their read registers
(``runs/paths-30.rst``). From c3 the gates are held and the read registers and the ``out_clk``
divider are clocked later where the paths they start have room. The staging read registers still
landed up to 465 um from their pins, so c4 holds each in front of its output pin during global
placement. In c4 every class is at or above rel21.

==================================  ===========  ===========  ===========  ===========
figure                              c1           c2           c3           c4
==================================  ===========  ===========  ===========  ===========
global route, tracks over capacity  1 on 1 edge  0            0            0
flow's final setup, slow (ns)       +0.09        +0.18        +0.47        +0.48
flow's final hold, fast (ns)        +0.12        +0.13        +0.13        +0.11
sign-off setup, 110.22 MHz (ns)     --           +0.181       --           +0.140 (shift,
                                                                           ``out_clk``)
sign-off hold, 110.22 MHz (ns)      --           +0.129       --           +0.114
==================================  ===========  ===========  ===========  ===========

In c4 the worst setup of all modes is the ``out_clk`` port in shift and capture (+0.140 ns), since
the useful skew clocks the divider later, and func is +0.479 ns. The kit's 0.1.4 cells
(``make flow-kit-timing`` on c4) give func +0.427 ns at ``bank_q[226]``, shift and capture +0.112 ns
at ``out_clk``, and hold +0.110 ns at fast, so no path is negative. Output registers and bank reads
are then at or above their 0.1.4 figures of rel21 (+0.293 and +0.373 ns).

c4 is the layout of the release run of c568f5f (``runs/release-3.0.rst``).

What failed or was not checked
------------------------------

* c1 missed the flow's rule of no overflow by one track and put the test's compare at +0.09 ns,
  which c2 mended. c3 was read by the flow's timing alone.
* The power figures of c1 and c2 come from one grade each. Both grades are read again on the
  release layout.
* The staging read registers' new places change hold at the staging macros, which the release run's
  sign-off reads; no separate hold study was made.
