Espanola-DCC integration notes
==============================

Espanola-DCC sits on the calorimeter front-end board, one per four readout chips, between the
readout chips' links and the board's optical serializer. It is a bare die of 2,751.84 um a side
(2,763.36 um in releases 1.0 and 1.1) with 77 pads and their bond pads. These notes give what the board and the tester must provide.
The ports, formats, registers and reset rules are in the Espanola-DCC interface, and the pad
order, timing budgets and floorplan in the Espanola-DCC specification. These notes cover release
2.1, which rebuilds the packer's CRC update of release 2.0 with the same function, registers and
ports, on a new layout. Release 2.0 runs the function of release 1.4 (see Release 1.4) at two core
clocks, 100.2 MHz and 110.22 MHz, on a new layout of the same die, pads and pinout (see Speed grade
110.22 MHz). Release
1.3 added spare cells for metal-only fixes (see Metal-only fixes) to release 1.2 on that die. Release 1.2 keeps the function of release 1.1 and clock-gates register banks
inside the core to lower its power (see Release 1.2). Release 1.1 added a statistics clear to release 1.0 (see Release
1.1). Figures name the run that measured them. The power, timing and drop figures given here are
release 1.3's, from the release run that its record names, unless the text names release 2.0 or
2.1, whose figures are in those releases' records (``runs/release-2.0.rst``, ``runs/release-2.1.rst``), and the others are of release 1.0,
built and signed off in run ``rc3`` (``runs/release-1.0.rst``), where the text says so. The figures
of release 1.1 are in its own record (``runs/release-1.1.rst``).

Supplies and bonding
--------------------

=============  =====  ============  ==========================================================
supply         pads   voltage       notes
=============  =====  ============  ==========================================================
VDD, VSS       5, 5   1.2 V         core and SRAMs, timed from 1.08 to 1.32 V, one pair on
                                    the west, north and east sides and two on the south
IOVDD, IOVSS   3, 3   3.3 V         pad drivers and receivers, pad timing from 3.0 to 3.6 V, one
                                    pair on the west, east and south sides
=============  =====  ============  ==========================================================

Every supply pad must be bonded. The IR-drop limit is met with the ten core supply pads as the
only sources, so a missing bond breaks it. Signal levels at the pads are those of IOVDD.

Each of the 77 pads carries the kit's 70 um bond pad (``bondpad_70x70``) outside its outer edge,
so the bond pads fill a 70 um band between the pad cells and the seal ring. The pinout view
(``pinout.tsv``) gives the side, order, cell, signal and bond-pad centre of every pad, in um from
the die's lower-left corner. Bond pads have the pitch of their pads. Releases 1.1 and 1.2 keep the
pads, their order and their pitch of release 1.0. The 1.2 die is 11.52 um smaller, so its north and
east bond pads lie 12 um further in than in 1.0 (at 2,658 um there):

=====  ====  =======================  ======================  =========
side   pads  bond-pad centres on      first to last centre    pitch
=====  ====  =======================  ======================  =========
west   22    x = 105                  y = 375 to 2,370        95 um
north  18    y = 2,646                x = 395 to 2,350        115 um
east   23    x = 2,646                y = 371 to 2,373        91 um
south  14    y = 105                  x = 426 to 2,324        146 um
=====  ====  =======================  ======================  =========

Each output is timed into a board load of 5 pF. That is above the output pads' Liberty limit of
2.1 pF but inside their tables, and a heavier load is not covered. Each input is timed from a
strong CMOS driver (modelled as ``sg13g2_buf_8``). ``test_mode`` and ``scan_en`` are tied low on a
board that does not test the chip.

Power
-----

Power and static drop below are release 1.3's, from its release run (``runs/release-1.3.rst``), with
release 1.0's (run ``rc3``, ``runs/release-1.0.rst``) beside them. Release 1.2 read 37.7 mW and
20.4 mW. The command computes power at
the typical corner (1.20 V, 25 C) on the final netlist with extracted wires, pad cells included,
from activity of a simulation without cell delays, so glitches are left out. The SRAM power comes
from the kit's Liberty. These are typical figures and estimates, and no slow or fast power was run.
In shift every functional clock gate is open, so the shift workload gains nothing from them.

==============================================  =============  ==================  ==================  ===================
workload                                        power, 1.3     static drop, 1.3    1.0                 limit at that power
==============================================  =============  ==================  ==================  ===================
sustained 200 kHz run (``test=workload``)       38.0 mW        VDD 0.191%          54.5 mW, VDD 0.29%  1.6% per rail
                                                (estimate)     (2.29 mV),          (3.48 mV)
                                                               VSS 0.180%
scan shift at the 9.98 ns test clock            20.1 mW        VDD 0.145%          20.0 mW, 0.157%     1.6% per rail
(``test=shift``, 18 us)                         (estimate)     (1.74 mV),          on the worst rail
                                                               VSS 0.132%
==============================================  =============  ==================  ==================  ===================

The 1.6% is the specification's form (Power grid) of the limit of 2% at 1.25 times the
workload's power. IOVDD and IOVSS feed no logic cell and were not analysed, and the pads' own
current is left out of the drop.

Power-up and reset
------------------

Hold ``rst_n`` low until both supplies are within range and ``clk_core`` and ``lnk_clk`` are
running, and then for at least 1 us. The clocks must run during that time because the link
domain's hold and the reset synchronizers of both domains are clocked. ``spi_sclk`` need not run.
``test_mode`` may change only while ``rst_n`` is low, so a board that tests the chip in place must
assert ``rst_n`` around every change of mode.

===================  ================  ===========================  ==================================
reset                minimum length    end seen by the board        time from release or write
===================  ================  ===========================  ==================================
``rst_n`` low        1 us, with both   ``STATUS.ARMED``             at most 64 link cycles (0.8 us)
                     clocks running
``CTRL.LINK_RST``    none              ``STATUS.RESET_BUSY`` low,   at most 9 link and 46 core
                                       with the link side armed     cycles (572 ns)
``CTRL.CORE_RST``    none              as ``LINK_RST``              as ``LINK_RST``
``spi_cs_n`` high    none              none                         none
===================  ================  ===========================  ==================================

The lengths and times are the specification's (Clocks, modes and resets), and the 0.8 us is 64
periods of ``lnk_clk`` at 12.475 ns. ``rst_n`` is asserted asynchronously and released through
two-stage synchronizers in the core and link domains. Its clocked part follows the release and
takes at most 6 link and 6 core cycles (135 ns) until the link side is armed. A register reset runs
a fixed sequence that the board only starts and waits for. The link side is disarmed, the event in
progress is sent as aborted, the link domain is held for at least 32 core cycles while the slot
counts clear, and then the link domain, the core read side and the arming are released in turn. It needs ``lnk_clk``
running, and one written before the link side has armed waits until it has. What each reset
clears is given in the interface (Resets).

Event numbers restart at 0 after every reset, and the readout chips number their packets by counting
triggers in the same way. The board must therefore reset the readout chips' event counters together
with this chip, and send no trigger after the two resets until ``STATUS.ARMED`` is set and every
enabled link is aligned (``STATUS.ALIGNED``). This holds after ``rst_n`` and after both register
resets, which restart word alignment. A trigger that the chip ignores but the readout chips count
puts every later packet one event ahead, and the chip then closes every slot as missing.

Coefficient loading
-------------------

The coefficient memory is not reset, so all 296 coefficients are loaded after every power-up,
while no triggers arrive. Write ``COEF_ADDR`` once with 0, then write ``COEF_DATA`` 296 times in
channel order (link 0 channel 0 to link 7 channel 36), since the address steps after each write. A
coefficient is read back by writing its address to ``COEF_ADDR``, writing ``COEF_CMD``, waiting
until ``STATUS.COEF_BUSY`` is low and reading ``COEF_DATA``.

Register programming order
--------------------------

=====  ========================================================  ==========================================
step   action                                                    note
=====  ========================================================  ==========================================
1      read ``ID``                                               confirms the SPI connection and gives the
                                                                 register map's revision (see Release 1.2)
2      write ``LINK_TIMEOUT``                                    see the trigger rate below
3      write ``TRUNC_ON``, ``TRUNC_OFF`` and ``DESC_MIN``        see the thresholds below
4      write ``CTRL`` with ``LINK_EN`` and ``CM_GROUP4``         ``LINK_RST``, ``CORE_RST`` and ``CNT_CLR``
                                                                 stay 0
5      load the coefficients                                     as above
6      wait for ``STATUS.ALIGNED`` of every enabled link         the readout chips send idle words
       and for ``STATUS.ARMED``
7      reset the readout chips' event counters, then             from here on events are sent
       enable triggers
=====  ========================================================  ==========================================

``CM_GROUP4`` and the thresholds are read at each event start and may be changed while running.
``LINK_EN`` takes effect within 8 link cycles. A ``LINK_TIMEOUT`` write applies to the triggers
from 4 link cycles after it and leaves the slots already open with the value that they took.

Run control
~~~~~~~~~~~

``rst_n`` clears every counter, and in release 1.0 it is the only way to do so. From release 1.1 a
run can start without a reset, by a write of ``CTRL`` with ``CNT_CLR`` set. It clears ``EVENTS``,
``DROPPED``, ``TRUNCATED``, ``TRIG_REFUSED``, ``CYCLES_MAX`` and ``LINK_ERRORS`` and nothing else.
The link side stays armed, the coefficients and thresholds are kept and event numbers run on, so
the readout chips' event counters must not be reset with it. The write also loads ``LINK_EN`` and
``CM_GROUP4`` like any ``CTRL`` write, so it must carry their current values, with ``LINK_RST`` and
``CORE_RST`` at 0 unless a reset is meant.

A count that comes within a few core cycles of the write may be lost or kept (see the interface,
Statistics clear). For exact counts the clear is written between runs, with triggers stopped and
the last event sent. ``CNT_CLR`` may share a write with ``LINK_RST`` or ``CORE_RST``. The counters
are then cleared as the reset starts, and the event that a ``LINK_RST`` aborts is counted after
the clear.

Output timing
-------------

The chip changes ``out_d``, ``out_frame`` and ``out_busy`` on the core edge at which ``out_clk``
falls, and the board samples them on the rising edge of ``out_clk``, half an ``out_clk`` period
(9.98 ns) later. The rising edge launches nothing, so each value holds until the next falling
edge. At the pins the outputs keep these windows around every rising edge of ``out_clk``, as timed
in release 1.3 (``runs/release-1.3.rst``). The budgets hold for every release; release 1.2 kept 9.01
and 8.59 ns at slow, and release 1.0 9.04 and 8.97 ns (run ``rc3``).

=================================  ========  ===========================  ===========================
window at the pins                 budget    slow, 1.08 V, 125 C          fast, 1.32 V, -40 C
=================================  ========  ===========================  ===========================
stable before the rising edge      8.0 ns    9.11 ns (slack +1.11 ns)     9.23 ns (slack +1.23 ns)
stable after the rising edge       0.0 ns    8.48 ns (slack +8.48 ns)     9.15 ns (slack +9.15 ns)
=================================  ========  ===========================  ===========================

Each window is the budget plus the slack, after the 0.60 ns setup or 0.05 ns hold uncertainty and
the 5% derate. The hold figures are the flow's own final timing of the ``out_clk`` paths, since the
sign-off report gives the worst output hold of the mode, which is ``spi_miso``. The receiver's setup
and the board's skew between ``out_clk`` and the data must fit in the first window, and the
receiver's hold and the skew in the second. Route ``out_clk`` and the data lines as one group of
similar length. While no event is sent, ``out_frame`` is low and the idle word is sent, but events
may also follow one another with no idle word between them (interface, Output). ``out_busy`` is high
while truncation is on, so the trigger system can use it to throttle triggers.

SPI
---

The SPI slave uses mode 0 up to 10 MHz. The budgets are 50 ns against the rising edge of
``spi_sclk`` at its pin: ``spi_mosi`` and ``spi_cs_n`` must settle within 50 ns after it, and
``spi_miso`` is valid 50 ns before the next rising edge. In func the worst output hold of release
1.3 is ``spi_miso`` with +4.34 ns at slow and +1.73 ns at fast (+4.43 and +1.76 ns in release 1.2,
+4.10 and +1.64 ns in release 1.0, run ``rc3``). ``spi_miso``
is driven only while ``spi_cs_n`` is low and is high impedance otherwise, so several slaves can
share the bus with one chip select each. A weak pull resistor on the board keeps the shared line
defined while no slave drives it. A read frame has turnaround bits between its address and its
data (see the interface, SPI).

Trigger rate and truncation thresholds
--------------------------------------

Triggers must be at least 400 link cycles apart (200 kHz at most). Each link has six slots, and a
trigger that finds a link without a free slot is refused and counted. At the full rate the slot of
trigger k must be free again when trigger k + 6 arrives, 2,400 link cycles after it. A slot is held
until its packet has ended or its timeout has expired, and the core frees it about 260 link cycles
later, once it has read the event. With a link that sends nothing, every slot waits for its
timeout, so ``LINK_TIMEOUT`` must be at most about 2,140 link cycles. A packet ends 39 words of 8
link cycles (312 link cycles) after its header, so a header that completes L link cycles after its
trigger leaves the slot free in time only for L up to 2,400 - 312 - 260 = 1,828. The readout chips
must therefore complete every header within 1,800 link cycles (22.5 us) of its trigger, and
``LINK_TIMEOUT`` must be at least their longest latency. The reset value of 2048 meets both.

At 200 kHz the output sustains about 45 words of channel data an event. Larger events are absorbed
by the event buffer, and truncation starts when the occupancy passes ``TRUNC_ON`` or the free
descriptors fall below ``DESC_MIN``. For sustained bursts of large events ``DESC_MIN`` must be kept
at or above the bound that the specification derives, or events are dropped. For full events that is
32 of the 48 descriptors at 100.2 MHz and 31 at 110.22 MHz, which the reset value of 36 meets.
``TRUNC_OFF`` below ``TRUNC_ON`` gives hysteresis. No setting can overwrite unsent data, so the
highest threshold only trades truncated events against buffered ones.

Memory self-test
----------------

From release 3.0 the nine SRAMs are tested by the chip's own March test (interface, Memory
self-test), in functional mode at the core clock of the part's grade, with ``lnk_clk`` running. The
scan patterns reach only the registers around the macros, so the production test runs both. A
tester runs the memory test as follows:

#. Release ``rst_n`` with ``test_mode`` low and wait until ``STATUS.ARMED`` reads 1.
#. Write ``MBIST_RANGE`` with 0x03FF0000 (the whole range), ``MBIST_DIAG`` with 0, and
   ``MBIST_CTRL`` with 0x000101FF (every macro, ``START``).
#. Wait for the run, then poll ``MBIST_STATUS`` until ``BUSY`` is 0 and ``DONE`` is 1.
#. The part passes when ``FLAGS`` reads 0 and ``MBIST_CYCLES`` reads 71,689.
#. Run the diagnostic once for each macro (``MBIST_DIAG.ENABLE`` with a bit, address, element
   and background of the tester's choice, a short range around the address), and require that
   macro's flag alone, with ``MBIST_CYCLES`` at 70 N + 9. This shows that every flag and the
   comparison work on the part.

==================================  =============  ==============
item                                100.2 MHz      110.22 MHz
==================================  =============  ==============
full run, 71,689 core cycles        715.5 us       650.4 us
reset sequence around it, at most   0.6 us         0.6 us
nine diagnostics of 16 addresses    9 x 11.3 us    9 x 10.2 us
==================================  =============  ==============

The SPI frames add about 5 us each. The test finds stuck-at, transition, address-decoder and
coupling faults of the arrays and of the paths through the BIST ports (the classes and their
detection are in the specification, Memory self-test). It does not test the functional ports'
input paths to the macros, which only the function and the scan patterns around them cover, nor
retention, speed margins beyond the grade's clock, or the port A path at the link clock. After a
run the coefficients must be loaded again before traffic.

Test mode
---------

In test mode every flop runs on the tester's clock on ``clk_core``, since the link and SPI clock
roots take that clock, and ``lnk_clk`` and ``spi_sclk`` are not used. Every reset comes from
``rst_n`` alone, so the register resets and ``spi_cs_n`` cannot reset a flop while a pattern is
shifted. A test runs as follows:

#. With ``rst_n`` low, set ``test_mode`` high, then release ``rst_n``.
#. Shift with ``scan_en`` high, driving the phase code in every test-clock cycle.
#. Capture with ``scan_en`` low, at up to 100 MHz.
#. Return to shift to unload, and set ``test_mode`` low only with ``rst_n`` low.

``scan_en`` must be low whenever ``test_mode`` is low (see the interface, Test mode).

The constraints hold ``test_mode`` and ``scan_en`` constant in each mode, so no timing check covers
a change of ``scan_en`` between shift and capture. The testbench and the scan shift simulation
change it away from the rising edge of the test clock, and the tester must do the same.

Shift
~~~~~

There are 16 chains in four groups. Chain c enters on ``lnk_d[2c]`` and leaves on ``out_d[c]``,
and chains 4g to 4g+3 form group g. The tester drives a phase code on ``lnk_d[3]`` and
``lnk_d[1]`` in every test-clock cycle, in Gray order. Group g shifts at the rising edge that ends
the cycle whose code is g, so each group shifts at 25 MHz with the 100 MHz test clock, and the
groups' edges are 10 ns apart, which limits the tester supply's peak current. In shift ``scan_en``
also holds every functional clock gate open, so every flop of group g shifts at the group's edge,
whether it sits behind a functional gate or not. The scan description of release 1.3 gives:

=====  ==========================  ==========  ========  =========================  ================  ==================
group  ``lnk_d[3]``, ``lnk_d[1]``  shift edge  chains    scan in                    scan out          flops a chain
=====  ==========================  ==========  ========  =========================  ================  ==================
0      0, 0                        0 ns        0 to 3    ``lnk_d[0, 2, 4, 6]``      ``out_d[3:0]``    363, 363, 363, 364
1      0, 1                        10 ns       4 to 7    ``lnk_d[8, 10, 12, 14]``   ``out_d[7:4]``    363, 363, 363, 363
2      1, 1                        20 ns       8 to 11   ``lnk_d[16, 18, 20, 22]``  ``out_d[11:8]``   363, 363, 363, 364
3      1, 0                        30 ns       12 to 15  ``lnk_d[24, 26, 28, 30]``  ``out_d[15:12]``  363, 363, 363, 363
=====  ==========================  ==========  ========  =========================  ================  ==================

Shift edges are given from the edge of group 0. The description (``scan_description.tsv``) is the
reference for the tester. It lists every cell of every chain in shift order, the lockup latches
where a chain passes between clock roots, and the polarity of each chain's scan-out, which is
inverted on ten of the 16 chains of release 1.0. In release 1.3 the chains hold 5,810 flops, 363
or 364 a chain, 0.3% apart, of which 138 are spare flops (5,672 in release 1.2 and 5,668 in
releases 1.0 and 1.1). The order and the polarities change with every layout, so only the
description delivered with the GDS applies. The scan shift simulation passed every chain of the
release netlist with its description, at the 10 ns test period, with no reset pin moving during
shift, in every release.

In the cycle that carries group g's code, the tester also drives the next scan-in bit of each of
group g's chains. After the group's edge, its scan-out bits on ``out_d[4g+3:4g]`` hold for four
cycles, until the group's next edge. From the budgets below they are valid from 2 ns before the
following test-clock edge. A full load takes 364 shifts of each group, or 1,456 test-clock cycles
(14.56 us at 100 MHz), and the unload of one pattern overlaps the load of the next.

Capture
~~~~~~~

With ``scan_en`` low every group gate is open, and each test-clock pulse on ``clk_core`` clocks
every flop that is not behind a functional clock gate. From release 1.2 a flop behind a functional
gate is clocked in capture only when the gate's enable, computed from the state shifted in, is
high, as in func. Capture is timed at 10 ns (100 MHz), with the same tester budgets as shift.

Tester budgets
~~~~~~~~~~~~~~

Every budget counts from the rising edge of the port's clock at its pin. In shift and capture that
is ``clk_core`` for every signal pin, with 20% of the 10 ns test period. An input budget is the
latest time after the edge at which the tester may settle a pin, and an output budget how long
before the next edge the output is valid. Every minimum is 0 ns, so inputs may change at the edge
and outputs hold up to it.

================  =================================================  =================  ==================
mode              pins                                               budget             clock at its pin
================  =================================================  =================  ==================
func              ``lnk_d[31:0]``, ``lnk_frame``                     5.6 ns input       ``lnk_clk``
func              ``out_d[15:0]``, ``out_frame``, ``out_busy``       8.0 ns output      ``out_clk``
func              ``spi_mosi``, ``spi_cs_n``                         50 ns input        ``spi_sclk``
func              ``spi_miso``                                       50 ns output       ``spi_sclk``
shift, capture    ``lnk_d[31:0]``, ``lnk_frame``, ``spi_mosi``,      2 ns input         ``clk_core``
                  ``spi_cs_n``
shift, capture    ``out_d[15:0]``, ``out_frame``, ``out_busy``,      2 ns output        ``clk_core``
                  ``out_clk``, ``spi_miso``
every mode        ``test_mode``, ``scan_en``                         constant           none
every mode        ``rst_n``                                          asynchronous       none
================  =================================================  =================  ==================

The sign-off margins of release 1.3 are the worst slack over every endpoint of each mode, in ns
(``runs/release-1.3.rst``, which gives 1.2's beside them; release 1.0's are in
``runs/release-1.0.rst``):

=======  =======  ======  ======  ============  ===========
mode     corner   setup   hold    output setup  output hold
=======  =======  ======  ======  ============  ===========
func     slow     0.036   0.396   1.108         4.344
func     fast     2.626   0.129   1.228         1.726
shift    slow     0.389   0.396   0.716         4.434
shift    fast     3.778   0.129   4.786         1.791
capture  slow     1.064   0.396   0.716         4.434
capture  fast     3.907   0.129   4.786         1.791
=======  =======  ======  ======  ============  ===========

The worst setup in func is the scan-in path from ``lnk_d[2]`` to the spare flop at the head of
chain 1, which func timing bounds by the link-to-core clock period. The worst output hold in every
mode, and the worst output setup in shift and capture, is ``spi_miso``, so the ``out_d`` pins meet
at least these figures. The
fast corner is timed with the kit's SRAM views characterized at -55 C in place of -40 C, so the
fast-corner figures of paths at the macros are estimates.

Hand-off views
--------------

=====================  ==========================================================  ==================
view                   content                                                     available
=====================  ==========================================================  ==================
GDS                    the whole die with pad ring, bond pads, seal ring and fill  after layout
LEF                    abstract of the die with its pins                           after layout
Liberty                timing model of the chip at slow, typical and fast, from    after layout
                       the routed and extracted design, one set for each grade
                       (100.2 MHz and 110.22 MHz) with the grade's tag in its
                       name (``espanola_dcc_110_slow.lib``)
netlist                gate-level netlist of ``espanola_dcc`` with pads and        after layout (the
                       macros                                                      synthesized one
                                                                                   before)
SPEF                   extracted parasitics of the routed design at each corner    after layout
SDC                    constraints for shift and capture, and for func at each     now
                       grade (100.2 MHz and 110.22 MHz) with the core period
                       written in (``espanola_dcc_100_func.sdc``)
pinout                 side, order, cell, signal, direction and bond-pad centre    after layout
                       of every pad
scan description       chain order, groups, stagger, phase codes and polarity      after layout
spare cells            cluster, cell, instance, place and orientation of every     after layout
                       spare cell, from release 1.3
=====================  ==========================================================  ==================

``make views`` builds them from the finished, routed database into one folder, whose README names
the layout and commit they came from. From release 1.2 that database is the release's own layout.
The views of release 1.1 were built from its ECO layout at its own commit. Views are valid only with
the GDS of the same run.

Timing models
~~~~~~~~~~~~~

Each timing model describes the chip as one cell, ``espanola_dcc``, for one grade and one corner.
It is written from the routed design with the extracted wires of its corner and the grade's
functional SDC, without the board's driver and load. It holds the setup and hold constraints of
``lnk_d`` and ``lnk_frame`` against ``lnk_clk`` and of ``spi_mosi`` and ``spi_cs_n`` against
``spi_sclk``, the setup constraints of ``rst_n``, and the delays from the rising edge of
``clk_core`` to ``out_d``, ``out_frame``, ``out_busy`` and ``out_clk`` and from ``spi_sclk`` to
``spi_miso``, with early and late tables over the output load. Every delay includes the clock tree
inside the chip. The model is read with the grade's functional SDC, which defines ``out_clk`` as
``clk_core`` divided by two and gives the board's driver (``sg13g2_buf_8``), load (5 pF) and
derating. Its case analysis on ``u_pad_test_mode/p2c`` and ``u_pad_scan_en/p2c`` names pins inside
the chip, which the model does not have, and the timer drops it with a warning. ``test_mode`` and
``scan_en`` must be tied low on the board.

The models hold the functional mode only. Paths inside the chip, the crossings between the core,
link and SPI clocks included, are left out and are covered by the chip's own sign-off. Shift and
capture are timed on the netlist with the SPEF and their own SDCs. The two grades' models differ
only in the minimum period of ``clk_core``.

``make views`` runs ``make check-models``, which checks the model of each grade at the slow, typical
and fast corners, six in all. Each model is read with its grade's SDC in the open timer, in a board
netlist that holds the chip as a black box, and the views' netlist is timed under the same SDC with
the SPEF and the Liberty files of the model's corner. For each port it compares the worst setup and
hold slack. A model cannot carry the clock reconvergence credit of the clock path that the output
registers and the ``out_clk`` divider share inside the chip, so with 5% derating the model shows
less slack at the output ports than the chip has. Ports are therefore compared on slack less that
credit, and a model fails where its arcs differ from the chip's by more than 50 ps or it shows more
slack than the chip.

The check also stops on a view of the wrong grade or corner. The model must carry the nominal
voltage and temperature of the corner's cell library, the SPEF must carry the corner's capacitance
scale (1.12 at slow, 1.0 at typical, 0.88 at fast), and ``clk_core`` must have the grade's period
(9.98 ns or 9.072 ns) in the SDC. Every combination is run even after one has failed, and a failure
or a missing model, SPEF or SDC in any of them fails the target. The outcome of each is written to
``results.tsv`` and its figures to ``compare_all.tsv`` in ``build/checks/models``.

On the views of layout mbist-a every one of the 109 port checks of each of the six models agrees
within 10 ps, and the two grades' differences agree within 1 ps. The worst slack of each group in the model less that in the flat
design, at each corner (ns):

=============  ======  ======  =======  ======
ports          check   slow    typical  fast
=============  ======  ======  =======  ======
link           setup   -0.007  +0.001   +0.001
link           hold    +0.000  +0.001   +0.000
output         setup   -0.073  -0.050   -0.032
output         hold    -0.094  -0.058   -0.040
SPI inputs     setup   -0.006  +0.001   +0.001
SPI inputs     hold    +0.004  +0.002   +0.001
``spi_miso``   setup   +0.000  +0.002   -0.000
``spi_miso``   hold    -0.003  +0.000   +0.001
``rst_n``      setup   +0.000  +0.001   +0.001
=============  ======  ======  =======  ======

The output group's difference is the credit that the model leaves out. At the slow corner it is
0.04 ns in the model against 0.11 to 0.22 ns in the flat design, and at the fast corner 0.02 ns
against 0.04 to 0.09 ns. The worst link hold slack, 0.516 ns at the fast corner
(``lnk_d[10]``), reads the same in the model and in the flat design.

Metal-only fixes
----------------

From release 1.3 the layout carries spare cells in clusters over the standard-cell area, listed with
their places in the hand-off view ``espanola_dcc_spares.tsv`` (the specification gives the mix and
the pitch). A late fix can then be made by a change of the metal and via layers alone:

1. The fix is written as an RTL change and a netlist edit. The clusters nearest the changed logic are
   found in the spare list, four clusters giving 52 gates and 8 flops.
2. Each spare input that the fix uses is taken off its tie net and joined to its new driver. An
   input of a used gate that the fix leaves unused moves to the level that does not control the
   gate (a ``sg13g2_nand3_1`` used as a two-input NAND takes its third input from the cluster's
   ``sg13g2_tiehi``, for instance), and the inputs of unused gates stay on their tie cells. The
   spare outputs are joined to their loads.
3. A spare flop keeps its place in its scan chain, with its scan input, output and enable as they
   are. Its data input leaves the tie net, and its reset joins the reset net of its domain where the
   register has one. The flop stays on its cluster's clock gate, whose enable leaves the
   ``spare_<cluster>_enable`` net, which the cluster's first flop drives while it is unused, and
   becomes the register's load enable (the cluster's tie-high cell for a plain register). Where the register has a reset, the
   enable must also be high while that reset is asserted, as for the functional gates, or the flop
   keeps an unknown value through a reset that starts before the first clock edge. The two flops
   of a cluster share its gate, so a second register with another enable takes its load through
   the cluster's ``sg13g2_mux2_1``. A cluster's gate is on the root of the domain that holds most
   of the flops around it, so a fix of a link register uses a cluster among the link receivers.
   A register whose domain differs from its cluster's root needs another cluster, or a new layout.
4. The edit runs on the routed database as an ECO stage: incremental global routing, the touched
   nets' wires removed and routed again, the metal fill redone around the new wires, then GDS and
   the whole sign-off with a frozen check whose ``base_layers`` holds every cell and the fill of
   the base layers in their places, since new fill there would change those masks. The equivalence with the changed RTL,
   the chain check and the scan shift simulation run on the edited netlist.

The spare cells add no function. They are in the netlist, the LEF, the GDS and the scan
description, and they are included in the equivalence, LVS, DRC, scan and four-state checks of
every release that carries them.

Release 1.2
-----------

Release 1.2 keeps the function of release 1.1 exactly. Nothing changes at the pins, and the
registers, the register map and ``ID`` are those of release 1.1. ``ID`` names the revision of the
register map, not the release, so it reads ``0xDCC00002`` in release 1.2 as in 1.1, and software
written for 1.1 runs unchanged.

The change lies inside the core. Register banks that hold on most cycles are clocked through
functional clock gates (``sg13g2_slgcp_1``), among them the event-buffer descriptors, the SRAM
output registers, the sequencer's shift registers, the packer's event context, the link words and
slot status, the trigger slot numbers and the register file's configuration and counters. Each
gate's enable is computed in the clock domain of its registers, and a gated register holds the value
of release 1.1 in every cycle in which that value is used. Every value seen at the pins is therefore
that of release 1.1. The specification lists the gates (Functional clock gates), and the unit notes
give each gate's registers and enable.

Release 1.2 is built as a new layout through the main flow, with its own whole sign-off, and not
as an ECO on 1.1's layout. The floorplan follows the same rules at 1.2's RTL freeze, which give a
die of 2,751.84 um with the pads of release 1.0 in the same order. Placement, the clock tree and
routing are new, and every measured figure of the layout is in the release record.

Each functional gate and its flops lie in one scan group. The scan stitching treats a gate and the
flops behind it as one item, places the whole item in one group and hangs the gate below that
group's gate on its own root (core, link or SPI), so no gate is duplicated. The functional gates
take ``scan_en`` as their test enable. They are open in shift and take their functional enable in
capture (see Shift and Capture). For the tester the scan interface is unchanged: 16 chains of 354
to 355 flops in four groups, entering on the same link pins and leaving on the same output pins,
with the same phase codes and stagger. The scan description lists the chain order, the lockup
latches and the polarity as before.

Release 1.1
-----------

Release 1.1 is release 1.0 with a statistics clear. It is carried as a functional ECO on 1.0's
routed layout, so the die, the pads and their order, the bond pads and the clock tree are those of
1.0. Nothing changes at the ports. At the registers, ``CTRL`` gains bit 18 (``CNT_CLR``), which
reads 0 and clears the counters as given under Run control, and ``ID`` gives the new revision of
the register map:

=======  ==============  ==============================================
release  ``ID``          ``CTRL`` bit 18
=======  ==============  ==============================================
1.0      ``0xDCC00001``  no effect, reads 0
1.1      ``0xDCC00002``  ``CNT_CLR``
1.2      ``0xDCC00002``  ``CNT_CLR``
1.3      ``0xDCC00002``  ``CNT_CLR``
1.4      ``0xDCC00003``  ``CNT_CLR``, and ``STATUS`` bits 4 and 5 carry the data-loss flags
=======  ==============  ==============================================

Every other register, format and rule is as in release 1.0. Software that must run on both reads
``ID`` and clears the counters with ``rst_n`` on a chip of release 1.0.

Release 1.4
-----------

Release 1.4 gives run control two sticky flags in ``STATUS``, ``TRUNC_SEEN`` (bit 4) and
``DROP_SEEN`` (bit 5), so that one read tells whether data were lost since the statistics were last
cleared, and sets ``ID`` to 0xDCC00003 (interface, Data-loss flags). Nothing else changes at the pins
or registers, and software written for 1.3 runs unchanged. It can tell the releases apart by ``ID``.

The change is made in metal and vias alone on release 1.3's routed database, through its spare cells
(Metal-only fixes). The scripts that this section names are those of the release's commit, 1262c39;
the main line has since taken the flags into its RTL (specification, Release 1.4). The die, pads, pinout, bond pads, cells, fill cells, clock tree and scan chains
are those of 1.3. The base layers and every layer from ``Via4`` up are unchanged, and the masks to
remake are those of the change's new wires and vias, which the release record lists by comparing the
1.3 and 1.4 GDS layer by layer.

The change at gate level
~~~~~~~~~~~~~~~~~~~~~~~~

``eco/spare_plan.py`` finds the change's cells and nets in 1.3's final netlist and layout. It
recognizes the register file's request signals by their truth tables over the request registers
(``access``, the ``CNT_CLR`` clear, the ``ID`` and ``STATUS`` address decodes), takes the copy of each
whose driver lies nearest and can take the new loads within the kit's fanout limit of 8, and picks
the two core-root clusters with the least wire to the points that they join. The 1.3 layout gives
cluster ``g0202`` (about 987, 983 um), among the register file's clear and request logic, for the
flags, and cluster ``g0102`` (about 737, 983 um), west of the read-data registers, for the read of
``STATUS`` bits 4 and 5. Each read-data register ``spi_rdata[k]`` is loaded through an inverter
from an AND-OR gate whose output is the complement of its next state, so a set bit is added by a
NAND of that complement and the bit's new select term:

=====================  ==============================================  =============================
spare cell             function                                        inputs
=====================  ==============================================  =============================
g0202 ``sdfrbp_1``     ``trunc_seen``, reset from the register file's  D from the ``a21oi``
                       reset, on the cluster's clock gate
g0202 ``inv_1``        ``truncating`` inverted                         ``truncating``
g0202 ``a21oi_1``      next ``trunc_seen`` = not (clear or (not        ``trunc_seen`` (Q_N),
                       ``trunc_seen`` and not ``truncating``))         inverted ``truncating``,
                                                                       clear
g0202 ``sdfrbpq_1``    ``drop_seen``, reset as above                   D from the first ``nor2``
g0202 ``nor2_1`` (1)   not (``drop_seen`` or ``ev_dropped``)           ``drop_seen``, ``ev_dropped``
g0202 ``nor2_1`` (0)   next ``drop_seen`` = not (clear or the above)   clear, the NOR above
g0202 ``slgcp_1``      clock gate of both flags, enable tied high      cluster's ``tiehi``
g0202 ``nand2_1`` (0)  not (access and ``ID`` select)                  access, ``ID`` decode
g0202 ``nand2_1`` (1)  next ``spi_rdata[0]``                           complement of the old next
                                                                       state, the NAND above
g0202 ``nand3_1``      not (access and ``STATUS`` select and           access, ``STATUS`` decode,
                       ``drop_seen``)                                  ``drop_seen``
g0102 ``nand3_1``      not (access and ``STATUS`` select and           access, ``STATUS`` decode,
                       ``trunc_seen``)                                 ``trunc_seen``
g0102 ``nand2_1`` (0)  next ``spi_rdata[4]``                           complement of the old next
                                                                       state, g0102 ``nand3``
g0102 ``nand2_1`` (1)  next ``spi_rdata[5]``                           complement of the old next
                                                                       state, g0202 ``nand3``
=====================  ==============================================  =============================

Every input of each used gate carries a signal, so no input moves to a tie level. The flags'
flops keep their places in chain 4 (positions 110 and 112) and their scan input, output and enable. Their resets leave the
cluster's ``tiehi``, which then ties the clock gate's enable high in place of ``spare_g0202_enable``
(the flags load in every cycle, and the enable is high through a reset). The ``spare_g0202_enable``
net now carries ``trunc_seen`` to its scan successor and to g0102. The three inverters that drove the
read-data registers of bits 0, 4 and 5 in 1.3 keep their inputs and lose their loads.

The edit joins 41 pins. It cuts the data inputs of ``spi_rdata[0]``, ``[4]`` and ``[5]`` from their
inverters, takes 8 spare nets of the two clusters off spare pins (tie nets, the tie-high and the
enable), adds branches to 13 nets of 1.3 (the flags' causes ``truncating`` and ``ev_dropped``, one copy
of the clear, two of access, two of the ``STATUS`` decode, the ``ID`` decode, one reset net, the three
complement nets and the ``drop_seen`` scan net) and makes 11 new nets. Cutting a connection leaves a
wire on the old pin, so each net that loses a pin is routed anew, while a net that only gains a pin
keeps its wires and gets a branch.

Layout stage
~~~~~~~~~~~~

``eco/metal_eco.tcl`` runs on 1.3's ``12_finish.odb``. It takes out the metal fill, joins the pins,
removes the wires of the 11 nets that lost a pin and routes the 35 nets of the change, incremental in
global and detailed routing, with every other wire of 1.3 loaded and held. The routed nets keep to
``Metal1`` to ``Metal3``, where the removed wires lie. A tapped net whose wires reach ``Metal4`` keeps
its own range, since the router lays anew every wire outside a net's range. The stage then puts back
every fill shape of 1.3 except those within 0.45 um (the fill's spacing to other metal) of a wire or
via that was added or removed, and fails if any cell moved, changed master or was added. The
finishing of 1.3 then writes the GDS with the seal ring, bond pads and the kit's fill. No antenna
diode can be added, so the stage reports antenna faults for the sign-off's antenna and DRC checks.

Power, static drop, timing and every other layout figure of release 1.4 equal those of 1.3 within
0.02 mW and 0.01 ns (``runs/release-1.4.rst``, run sig14): 37.985 mW on the sustained workload, setup
+0.036 ns and hold +0.129 ns. The delay of a path through spares was planned at 0.8 to 1.2 ns (Spare
cells). The paths of this
change have 5 ns or more of setup slack at the slow corner, because the register file's read and
the flags' causes are far from critical, so the longest new wire (about 290 um, the read term of bit
5 from g0202 to g0102) needs no buffer. The release record gives each path's measured delay.


Speed grade 110.22 MHz
----------------------

The same part runs with ``clk_core`` at 110.22 MHz, 11/4 of the 40.08 MHz bunch-crossing clock, from
the board's synthesizer. ``out_clk`` is then 55.11 MHz, the outputs may lag the falling ``out_clk``
by up to 0.527 ns at the pins (interface, Output), and the output carries 68.9 words an event at
200 kHz before the event buffer truncates. Registers, ``ID``, pinout, package and every other port
budget are those of the 100.2 MHz part, and software is the same at both grades. The test clock
stays at 100 MHz and the shift clock at 25 MHz.

Each chain's scan-in passes an AND with ``scan_en`` before its first flop, so the tester must hold
``scan_en`` high for the whole shift, as it already does for the scan enables. The chain order and
groups in the scan description are unchanged.

Scan capture runs from the 100 MHz test clock at both grades, so no scan pattern runs at the
9.072 ns period, and the 110.22 MHz grade is not screened at speed by scan. A part that passes scan
has its logic and chains tested, not its speed. The grade rests on the slow-corner sign-off at
9.072 ns and on the margin of each path class on the release layout (``runs/speed-03.rst``), the
least being 0.41 ns at the output registers in release 2.1. That sign-off reads the platform's copy
of the cell views. The same layout timed with the kit's later revision of the cells meets
110.22 MHz with +0.29 ns of setup and +0.09 ns of hold at the fast corner (run kit21), where
release 2.0's CRC loop was 0.23 ns short. No functional test at speed is part of the hand-off.

Each grade has its own timing models and functional SDC, tagged ``100`` or ``110`` in their names
(``espanola_dcc_110_slow.lib``, ``espanola_dcc_110_func.sdc``). The functional SDC has the core
period written in and reads nothing from the environment. The shift and capture SDCs, the LEF,
netlist, SPEF, GDS and scan description serve both grades.
