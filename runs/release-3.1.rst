release-3.1: three repairs of release 3.0, laid out anew and signed off at both grades
========================================================================================

Release 3.1 is release 3.0 with three faults repaired at their cause: the ``LINK_TIMEOUT`` crossing
into the link domain, the SPI frame reset across the release of ``rst_n``, and the end of
truncation when ``TRUNC_OFF`` lies above ``TRUNC_ON``. The failing cases, fixes and covering tests
are in the design review (Release 3.1: repairs of release 3.0), and the rules in the interface. The
outline, floorplan and register map are those of 3.0, and the layout is built anew from the same
scripts with two additions to the ECO stage. Its layout is 3.1-d (final DEF 31846ccd..., GDS
33bd70ab...), and its sign-off runs are rec100-31 and rec110-31 on commit 200beda, whose figures are
in ``runs/signoff.csv`` (commit 5ab43e8). No release run with the release bars has been made for
3.1.

Faults and repairs
------------------

``LINK_TIMEOUT``. ``trig_ctl`` loaded each slot's count straight from the register file's
``cfg_link_timeout``, a crossing listed as static on a reason that no document stated. The register
file now flips ``cfg_timeout_toggle`` with each write, and ``trig_ctl`` loads a link-domain copy of
the held word once the toggle has passed ``u_sync_timeout``. The copy is reset by ``rst_n`` alone
through a synchronizer of its own (``u_sync_link_config``), so the register resets leave it equal to
the register. The crossing check was run on a rebuild of release 3.0, whose final DEF equals the
release's (dd4a8db4...), with the static entry taken out of a copy of the layout configuration:

::

    FAIL  crossings    9 of 10 items passed, 25 s
            fail unlisted/func: 192 crossings with no [[crossing]] entry: u_core.u_regs.cfg_link_timeout[9]
            (clk_core) to u_core.u_trig.slot_expired[5] (clk_link).

On the 3.1 layout, with the word listed as qualified and the toggle as a synchroniser, it passes
(rec100-31 and rec110-31, ``PASS  crossings    13 of 13 items passed``). The bench's ``links`` run writes
``LINK_TIMEOUT`` between 2048 and 300 beside twelve triggers and checks every slot against the
interface's rule. On the 3.0 RTL it fails, because the write applied at once (``event 42 (whole): 57
words, expected 62``), and on its bad input ``tests/cases/timeout_open_slots.patch``, which moves the
deadline of open slots, it fails at six triggers.

SPI frame reset. The frame logic's reset was ``rst_n`` and not ``spi_cs_n``, so a frame opened while
``rst_n`` was low ran on from the edge after the release. ``frame_blocked`` in ``u_clk_rst`` is set by a
core edge that sees both low and cleared while ``spi_cs_n`` is high, and gates the frame reset. The
``spi`` run opens a 48-bit read and three writes under ``rst_n`` and releases it before the first
and after each rising edge, 89 frames. On the 3.0 RTL it fails (``TRUNC_ON after a STATUS read
opened under rst_n, released after edge 0 reads 00000000, expected 00000c00``, ``COEF_ADDR ...
released after edge 1 reads 00000001``). A first design of the flag, cleared only while ``rst_n`` and
``spi_cs_n`` were both high, failed 11 of the 12 runs of the bench, whose first read opens its frame
in the same step as the release (``ID reads 00000000``), so the flag is cleared by ``spi_cs_n`` alone.

Truncation. With ``TRUNC_OFF`` above ``TRUNC_ON`` the end condition held in the cycle after an
allocation set truncation. It now needs the occupancy below both thresholds, and the assertion
checks the 4-cycle rule against the interface's end condition. On the 3.0 RTL the ``truncation`` run
fails (``event 542 stored whole, expected truncated``) and the sustained run with ``TRUNC_ON`` 1500 and
``TRUNC_OFF`` 2048 in ``mixed`` stops at ``evbuf: truncation not on 4 cycles after the allocation that
set it``. With ``TRUNC_ON`` at 0 truncation now lasts until ``TRUNC_ON`` is raised, which changed one
step of the ``truncation`` run and of release 2.1's bench in the guard (``tests/bench_2.1.patch``).

The RTL adds 52 cells after synthesis (26,992 against 26,940). The gate proof's reference takes
the same change ungated (``tests/gates/fixes_3.1.patch``), and all 12 units prove equal.

Layouts
-------

=======  ========================================  ===================================================
layout   finding                                   fix in the next
=======  ========================================  ===================================================
3.1-a    ``frame_blocked``'s clear from            the clear bounded to one SPI period with
         ``spi_cs_n`` at -42.27 ns under the       ``set_max_delay`` and no removal check; stopped at
         crossings' one-core-period bound          detailed routing
3.1-b    pre100: 18 scan-enable pins at up to      the ECO stage sizes the scan_en tree's size-1
         2.60 ns against 2.51 (two size-1          drivers over 0.3 pF to size 4, and routes again
         buffers driving 0.40 pF), and one Metal2  the nets of every pin within 3 um of a violation
         spacing fault at ``u_stage1``'s           that the router leaves
         ``B_ADDR[7]``/``B_BIST_ADDR[7]``
3.1-c    sig100-31c, sig110-31c: SIGNOFF PASS;     the bound toward ``clk_core``, which the model has,
         ``make views`` failed the model check     in place of the pin; the layout changes
         (``spi_cs_n`` at -40.8 ns in the model)
3.1-d    rec100-31, rec110-31: SIGNOFF PASS,       none
         views and their checks pass
=======  ========================================  ===================================================

Global routing leaves 0 tracks over capacity on 3.1-b and 3.1-c. On 3.1-b the spacing fault
remained after the router's own passes and after three further ``detailed_route`` calls: one over
the same wires, and two with the two nets ripped up, once with them routed first. Ripping up the eight nets of the pins around it
cleared it in one pass. scan_en is constant in every mode, so the timer derives no slew or load on its
tree and neither ``repair_design`` nor ``-case_ports`` saw the branch, while sign-off's timer does.
On 3.1-c the ECO stage logs ``3 drivers of the scan_en tree resized`` (0.40, 0.40 and 0.37 pF) and
``0 routing violations left``. Its final DEF is 443cbac1..., the GDS 9ab376bc....

sig100-31c and sig110-31c, the whole sign-offs of 3.1-c with ``--record``, both gave SIGNOFF PASS
(setup +0.595 and +0.322 ns, hold +0.118 ns, 38.60 and 41.33 mW), and every own check passed on it.
``make views`` then failed ``check-models`` at every grade and corner. The bound on the clear of
``frame_blocked`` named its pin, which the timing model of the chip does not have, so the model's
``spi_cs_n`` arc into ``clk_core`` fell under the crossings' core-period bound::

    Startpoint: spi_cs_n (input port clocked by clk_spi)
    Endpoint: u_chip (rising edge-triggered flip-flop clocked by clk_core)
    ...
                               -40.8263   slack (VIOLATED)

A guard that applies the bound only where the pin exists left the flat layout byte-equal to 3.1-c
but the model without a bound. The bound now goes from ``spi_cs_n`` to ``clk_core``. In the flat
design the flag is the only ``clk_core`` endpoint of ``spi_cs_n`` (OpenSTA, ``report_checks -from
spi_cs_n``), so the paths that it covers are the same, and the model carries it. The layout rebuilt
with it, 3.1-d, differs from 3.1-c from synthesis on. Its ECO stage resized three scan_en drivers
(0.41, 0.32 and 0.32 pF) and left no routing violation.

Results
-------

rec100-31 and rec110-31 are ``signoff run signoff/espanola_dcc.toml --record`` and the same for
``espanola_dcc_110.toml``, one at a time, on 3.1-d in the working build of 200beda. Both printed
``SIGNOFF PASS`` (29 passed; frozen, rebuilt, levels, faults and record not applicable).

===============================  ====================  ====================  ====================
figure                           3.0 (rec100/rec110)   3.1-d, 100.2 MHz      3.1-d, 110.22 MHz
===============================  ====================  ====================  ====================
setup, worst of all modes        +0.140 / +0.140       +0.610 (shift)        +0.425 (func)
hold                             +0.114                +0.128                +0.128
sustained power                  38.37 / 41.08 mW      38.69 mW              41.42 mW
static drop, sustained           0.195% / 0.207%       0.195% (2.33 mV)      0.206% (2.48 mV)
wire length                      3.091 m               3.199 m               same layout
cell area                        703,722 um2           708,222 um2           same layout
mutants, all and control         29/30, 19/20          29/30, 19/20          29/30, 19/20
coverage, lines and branches     99.85 / 99.84%        99.85 / 99.84%        99.85 / 99.84%
bench, by sign-off's count       (alone) 31.4 / 35.6   61.1 s, under load    60.2 s, under load
===============================  ====================  ====================  ====================

Power is 0.8% above 3.0 at 100.2 MHz, with 3.5% more wire from the new placement, and 2.1% above
rel21's 37.90 mW, just outside the 2% that release 3.0 held (at 110.22 MHz 41.42 mW, +2.0% against rel21's 40.60 mW). The survivors are those
of 3.0 (``link_rx.sv:159``, ``packer.sv:205``, and ``evbuf.sv:235`` caught by the bank monitor alone),
so the release score by the design's own bench stays 28 of 30.

Path classes of ``runs/speed-03.rst`` at 110.22 MHz, func, slow (``scripts/path_classes.py`` on
rec110-31) against rel21: bank reads +0.523 (rel21 +0.479), staging reads +1.480 (+0.931), coefficient reads +1.729 (+1.563), output registers +0.425 (+0.410), packer +0.970 (+1.490), multiply-compare +1.312, the self-test +1.007. The packer is 0.520 ns below rel21, outside the 0.05 ns that release 3.0 held, and is listed. Its worst path ends in the CRC state (``u_pack.crc_state[36]``).

The project's own checks on 3.1-d all passed: chains 390 to 391 in 16 chains, scan shift simulation,
four-state simulation of the RTL and of the final netlist, skew 0.469 ns at slow and 0.216 ns at
fast, hold buffers 3.29% (23,291 of 708,222 um2), placed utilization 56.34%, routed 57.43%, the
floorplan check and its case, the packer's proof and comparison with their cases, the self-test's
fault check (488 of 488 on each shape), the bank monitor on the RTL and the final netlist with their
cases. The gate proof and its cases and release 2.1's bench (24 of 24) and its case read only the
RTL, which 3.1-c and 3.1-d share, and passed on 3.1-c. Timing by the kit's 0.1.4 cells at 9.072 ns:
func setup +0.348 ns at ``out_frame``, shift +0.496, capture +0.712, hold +0.085 ns at fast, none
negative. ``make views`` built the views of 3.1-d and passed their checks, the timing models of both
grades at all three corners included.

shift-31 and mbist-31 read the drop of the other two workloads on 3.1-d: the shift workload 21.19 mW and 0.154% (1.85 mV), the full self-test pass at 110.22 MHz 80.65 mW and 0.501% (6.01 mV), against 21.47 mW, 0.144% and 80.76 mW, 0.508% on 3.0.

The kit's extra DRC rules, its antenna deck and the stricter antenna deck of ``signoff help
closing`` found 0 markers each on the GDS of 3.1-d (extra-31, antenna-31, strict-31), as the extra rules did on 3.1-c (extra-31c).

A clean clone of 2407e7c with an empty ``HOME`` and ``build/`` passed ``.ci/run`` in 25.4 minutes
while sig110-31c and the own checks ran beside it, and a clean clone of 4e9d016, the commit of these
records, passed it in 22.3 minutes with nothing else running.

Open and not run
----------------

* No release run (clean clone, ``make signoff SIGNOFF_BARS=--release``, ``make views``) has been
  made for 3.1. The views were built in the working build of 200beda.
* Sustained power at 100.2 MHz is 2.1% above rel21 (38.69 against 37.90 mW), outside the 2% that
  release 3.0 held, with 3.5% more wire than 3.0. At 110.22 MHz it is 41.42 mW (+2.0% against 40.60 mW, 0.01 mW over the 2%).
* At 110.22 MHz the packer class (+0.970 ns) lies 0.520 ns below rel21's +1.490 ns. Every slack is positive.
* The bench was not timed alone. The new cases add about 1.9 s of processor time at 9.98 ns and 1.5 s
  at 9.072 ns (mostly the 89 frames of ``spi``), so the 34 s at 9.072 ns, already missed at 35.6 s, is
  missed by more.
* The interface gives the least spacing between an event's check and the previous event's last
  allocation only through the specification (five cycles), and does not say whether words that the
  framer has read ahead count as sent.
* Carried over from 3.0: ``evbuf.sv:235`` caught by the second bench alone, no SP1-cycle kill or
  clear run, no at-speed scan at 110.22 MHz, the models' output pessimism and typical-only power.
