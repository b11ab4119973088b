power-01: where the power goes, and the recovery plan
=====================================================

The baseline of release 1.2 is the release 1.1 function (commit a4e03d7, the statistics clear merged
into the main line) taken through the main flow to GDS with 8 threads, and its power run on the
sustained 200 kHz workload (``signoff run signoff/espanola_dcc.toml --only power``, run ``base``).
It reads 53.758 mW, against 54.504 mW for the release 1.1 layout (run rel11), whose ECO placed
the statistics clear into the 1.0 layout. The flow's own final timing of the baseline was +0.373 ns
of setup and +0.117 ns of hold over every mode and corner. No whole sign-off was run on it.

The tables come from ``scripts/power_table.py`` on the run's ``power/instances.tsv`` and its
activity, at the typical corner, and are estimates. A flop holds when its output changes on fewer
than one in ten of its clock edges.

=====================================  =========  ========  =======
kind                                   instances  mW        share
=====================================  =========  ========  =======
clock tree buffers and inverters       1,506      8.669     16.1%
group clock gates                      12         0.035     0.1%
lockup latches                         20         0.059     0.1%
flops                                  5,668      22.311    41.5%
hold and repair buffers                6,881      1.258     2.3%
other logic                            19,105     1.102     2.1%
SRAMs                                  9          3.190     5.9%
pads                                   77         17.129    31.9%
total                                             53.758
=====================================  =========  ========  =======

Of the 5,668 flops, 4,853 hold on most cycles and take 18.2 mW, about 3.9 uW each in the core
domain and 3.2 uW in the link domain, nearly all of it internal power at the clock pin. No
register bank is clock gated in 1.1: a register that holds does so through its enable logic while
its clock runs.

=================================  =====  =======  =======  ==========
unit                               flops  mW       holding  holding mW
=================================  =====  =======  =======  ==========
``evbuf``                          1,461  5.709    1,389    5.411
``link_rx`` (8)                    1,064  4.089    768      2.416
``packer``                         879    3.522    787      3.105
``event_seq``                      620    2.507    573      2.246
``regfile``                        569    2.419    569      2.419
``zs_pipe``                        230    1.182    72       0.303
``stage_ctl`` (4)                  240    0.881    236      0.852
``framer``                         193    0.833    107      0.409
``trig_ctl``                       194    0.641    172      0.530
``cm_avg``                         110    0.375    110      0.375
other                              108    0.153    70       0.114
=================================  =====  =======  =======  ==========

The registers that cost most are the descriptor store (1,056 flops, 4.275 mW, written once an
event), the sequencer's header and common-mode shift registers (0.979 and 0.635 mW, used in 2 and
4 cycles of an event), the packer's event context (0.973 mW, loaded once an event), the bank and
staging output registers (0.869 and 0.530 mW, loaded on every cycle and used only after a read),
the link words (0.819 mW, loaded every 8 link cycles), the slot status and numbers (0.445 and
0.222 mW) and the register file's counters and configuration (2.4 mW). The link receivers' nibble
history (1.257 mW) shifts on every link cycle and is the largest register that must run.

The SRAMs are accessed as the data flow needs. Per event each staging macro takes 82 writes (two
slots of 41 words) and 82 reads (8 status, common-mode and header words and 74 channel words), the
coefficient macro 296 reads, and the four banks about 63 writes and 63 reads, one per stored word
(the run's window edges make the table's figures up to 2% lower). Every macro enable is asserted
only in a cycle that reads or writes, and no read is made whose data is not used, so there is
nothing to recover there. The pads take 17.1 mW, of which 3.6 mW is ``out_clk`` and 0.81 to 0.89
mW each ``out_d`` bit into the board's 5 pF; they are fixed by the interface.

Plan
----

The target is 46.3 mW, 8.2 mW below 1.1. Only the flops (22.3 mW) and the clock tree (8.7 mW) hold
enough to reach it, so the recovery clock-gates the register banks that hold on most cycles: the
descriptor entries one gate each, the bank, staging and read registers by the cycle after a read,
the sequencer's shift registers by their event cycles, the packer's context by ``ev_start``, the
link words and slot status per link, the trigger slot numbers, and the register file's
configuration and counters. That gates about 3,500 flops behind 84 gates, each in the clock domain
of its registers (specification, ``Functional clock gates``). At 3.2 to 3.9 uW a flop and about 1.5
uW of clock tree a sink, the estimate was 12 to 16 mW saved, enough for the target with a margin
for the gates themselves and for a tree that must balance gated and free branches. Downsizing
cells and a lighter tree were kept for a second attempt if the first fell short.
