Espanola-DCC integration notes
==============================

Espanola-DCC sits on the calorimeter front-end board, one per four readout chips, between the
readout chips' links and the board's optical serializer. It is a bare die of about 2.8 mm a side
with 77 pads. These notes give what the board and the chip integration must provide. The ports,
formats, registers and reset rules are in the interface specification, and the pad order, timing
budgets and floorplan in the specification.

Supplies and pads
-----------------

=========  =====  ============  ==========================================================
supply     pads   voltage       notes
=========  =====  ============  ==========================================================
VDD, VSS   5, 5   1.2 V         core and SRAMs, signed off from 1.08 to 1.32 V, one pair on
                                the west, north and east sides and two on the south
IOVDD,     3, 3   3.3 V         pad drivers and receivers, pad timing from 3.0 to 3.6 V, one
IOVSS                           pair on the west, east and south sides
=========  =====  ============  ==========================================================

Every supply pad must be bonded. The IR-drop budget is met with the pads as the only sources, so
leaving one out breaks it. Signal levels at the pads are those of the IOVDD supply. Each output is
signed off for a board load of 5 pF, and each input for a strong CMOS driver (modelled as
``sg13g2_buf_8``). ``test_mode`` and ``scan_en`` are tied low on a board that does not test the
chip.

Power-up and reset
------------------

Hold ``rst_n`` low until both supplies are within range and ``clk_core`` and ``lnk_clk`` are
running, and then for at least the minimum length that the interface gives (1 us). The clocks must
run during that time because the reset of the link domain and the synchronizers in both domains
are clocked. ``spi_sclk`` need not run. ``test_mode`` may change only while ``rst_n`` is low, so a
board that tests the chip in place must assert ``rst_n`` around every change of mode.

After ``rst_n`` rises the link side arms by itself (``STATUS.ARMED``), and ``lnk_frame`` is ignored
until then. Event numbers restart at 0 after every reset of the chip, and the readout chips number
their packets by counting triggers in the same way. The board must therefore reset the readout
chips' event counters at the same time as it resets this chip, and send no trigger between the
two resets and ``STATUS.ARMED``. This holds for ``rst_n`` and for the register resets
``CTRL.LINK_RST`` and ``CTRL.CORE_RST`` alike (wait for ``STATUS.RESET_BUSY`` to fall, then for
``STATUS.ARMED``). A trigger that the chip ignores but the readout chips count puts every later
packet one event ahead, and the chip then closes every slot as missing.

Coefficient loading
-------------------

The coefficient memory is not reset, so all 296 coefficients are loaded after every power-up,
while no triggers arrive. Write ``COEF_ADDR`` once with 0, then write ``COEF_DATA`` 296 times in
channel order (link 0 channel 0 to link 7 channel 36), since the address steps after each write. A
coefficient can be read back by writing its address to ``COEF_ADDR``, writing ``COEF_CMD``,
waiting until ``STATUS.COEF_BUSY`` is low and reading ``COEF_DATA``.

Register programming order
--------------------------

=====  ========================================================  ==========================================
step   action                                                    note
=====  ========================================================  ==========================================
1      read ``ID``                                               confirms the SPI connection
2      write ``LINK_TIMEOUT``                                    see the trigger rate below
3      write ``TRUNC_ON``, ``TRUNC_OFF`` and ``DESC_MIN``        see the thresholds below
4      write ``CTRL`` with ``LINK_EN`` and ``CM_GROUP4``         ``LINK_RST`` and ``CORE_RST`` stay 0
5      load the coefficients                                     as above
6      wait for ``STATUS.ALIGNED`` of every enabled link         the readout chips send idle words
       and for ``STATUS.ARMED``
7      reset the readout chips' event counters, then             from here on events are sent
       enable triggers
=====  ========================================================  ==========================================

``CM_GROUP4`` and the thresholds are read at each event start and may be changed while running.
``LINK_EN`` and ``LINK_TIMEOUT`` take effect within a few link cycles. Counters are cleared only by
``rst_n``.

Output receiver timing
----------------------

The receiver samples ``out_d``, ``out_frame`` and ``out_busy`` on the rising edge of ``out_clk``.
The chip changes them on the core edge at which ``out_clk`` falls, half an ``out_clk`` period
before the sampling edge. At the pins they are valid at least 8.0 ns before each rising edge of
``out_clk``, so the board's skew and the receiver's setup share those 8.0 ns, and they hold for
about 9 ns after it at either corner, which leaves the receiver's hold and the board's skew almost
the whole low phase. Route ``out_clk`` and the data lines as one group of similar length. Between
events ``out_frame`` is low and the idle word is sent, and ``out_busy`` is high while truncation is
on. The trigger system can use ``out_busy`` to throttle triggers.

SPI bus sharing
---------------

The SPI slave uses mode 0 up to 10 MHz. ``spi_miso`` is driven only while ``spi_cs_n`` is low and is
high impedance otherwise, so several slaves can share the bus with one chip select each. A weak
pull resistor on the board keeps the shared MISO line defined while no slave drives it. A read
frame has turnaround bits between its address and its data (see the frame format).

Trigger rate and truncation thresholds
--------------------------------------

Triggers must be at least 400 link cycles apart (200 kHz at most). Each link has six slots, and a
trigger that finds a link without a free slot is refused and counted. With a link that sends
nothing, every slot waits for its timeout and the core frees it about 260 link cycles later. At the
full rate the slot of trigger k must be free again when trigger k + 6 arrives, 2,400 link cycles
after it, so ``LINK_TIMEOUT`` must be at most about 2,140 link cycles, and at least the readout
chips' longest latency from a trigger to the end of their packet header. The reset value meets both
for readout chips that answer within it.

At 200 kHz the output sustains about 45 words of channel data an event. Larger events are
absorbed by the event buffer, and truncation starts when the occupancy passes ``TRUNC_ON`` or the
free descriptors fall below ``DESC_MIN``. For sustained bursts of large events ``DESC_MIN`` must be
raised to the bound that the specification derives (about two thirds of the descriptors for full
events), or events are dropped. ``TRUNC_OFF`` below ``TRUNC_ON`` gives hysteresis. No setting can
overwrite unsent data, so the highest threshold only trades truncated events against buffered
ones.

Test mode
---------

Test mode runs the chip on the tester's clock on ``clk_core``, up to 100 MHz. The tester's inputs
must settle within 20% of the test-clock period after its rising edge, and the outputs are valid
from 20% of the period before the next rising edge.

There are 16 scan chains in four groups. Chain c enters on ``lnk_d[2c]`` and leaves on
``out_d[c]``, and chains 4g to 4g+3 form group g. A test runs as follows:

#. With ``rst_n`` low, set ``test_mode`` high, then release ``rst_n``.
#. Shift with ``scan_en`` high. In every test-clock cycle drive the next phase on ``lnk_d[3]`` and
   ``lnk_d[1]`` in Gray order (00, 01, 11, 10). Group g shifts at the rising edge that ends the
   cycle whose phase is g, taking the scan-in bits of its chains and presenting the next scan-out
   bits, which stay for four cycles. Each group therefore shifts at 25 MHz, and the groups' edges
   are a quarter of that period apart, which keeps the tester supply's peak current low.
#. Capture with ``scan_en`` low. Every group is clocked by each test-clock pulse.
#. Return to shift to unload, and set ``test_mode`` low only with ``rst_n`` low.

In test mode every reset comes from ``rst_n``, so the register resets and ``spi_cs_n`` cannot reset
a flop during shift. The chain order, the groups and the stagger are given in the scan
description.

Hand-off views
--------------

=====================  ==========================================================  ==================
view                   content                                                     available
=====================  ==========================================================  ==================
GDS                    the whole die with pad ring, seal ring and fill             after layout
LEF                    abstract of the die with its pads                           after layout
Liberty                timing model of the chip at the three corners, from the     after layout
                       routed and extracted design
netlist                gate-level netlist of ``espanola_dcc`` with pads and        after layout (the
                       macros                                                      synthesized one
                                                                                   before)
SPEF                   extracted parasitics of the routed design                   after layout
SDC                    constraints for func, shift and capture                     now
pinout                 pad order and side of every pad, with its coordinates       order now,
                                                                                   coordinates after
                                                                                   layout
scan description       chain order, groups and stagger                             after layout
=====================  ==========================================================  ==================

The views marked after layout are built by make from the finished, routed database and are valid
only with the GDS of the same run.
