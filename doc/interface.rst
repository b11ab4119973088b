Espanola-DCC interface
======================

Espanola-DCC receives one event per trigger accept from each of eight 4-bit links, removes the
channels below threshold, packs the kept channels into one sub-packet per link and sends the buffered
events on a 16-bit output with a forwarded clock. This document gives everything that is seen at the
ports and registers. The unit structure, the floorplan and the clocking are in the specification
(``spec.rst``).

This document describes release 3.1, whose register map is that of release 3.0, with the memory
self-test registers and ``ID`` 0xDCC00004 (Memory self-test). Releases 1.4 to 2.1 have the same map without the five MBIST
registers, with ``ID`` 0xDCC00003, and start no test. Releases 1.2 and 1.3 behave exactly as release
1.1, whose register map also lacks the two data-loss flags of ``STATUS``. Where release 1.0 differs,
the text says so.

The part comes in two speed grades, which differ only in the core clock and the output clock that
is divided from it. Every rule given here in core cycles holds at both:

==========  ============  ===========  ==========================================
grade       ``clk_core``  ``out_clk``  use
==========  ============  ===========  ==========================================
100.2 MHz   9.98 ns       19.96 ns     the part of releases 1.0 to 1.4
110.22 MHz  9.072 ns      18.144 ns    11/4 of the 40.08 MHz bunch-crossing clock
==========  ============  ===========  ==========================================

Ports
-----

Every signal port has its own pad. Inputs use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and
``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``.

==================  =====  ==========  =============================================================
port                dir    clock       function
==================  =====  ==========  =============================================================
``clk_core``        in     --          core clock, 100.2 or 110.22 MHz (test clock in test mode, up to 100 MHz)
``rst_n``           in     async       chip reset, active low
``lnk_clk``         in     --          forwarded link clock, 80.16 MHz, asynchronous to the core
``lnk_d[31:0]``     in     lnk_clk     link i on bits 4i+3 (first bit of a word) to 4i
``lnk_frame``       in     lnk_clk     trigger accept strobe, shared by all links
``out_clk``         out    --          forwarded output clock, clk_core divided by 2 (50.1 or 55.11 MHz)
``out_d[15:0]``     out    out_clk     output data
``out_frame``       out    out_clk     high for every word of an event
``out_busy``        out    out_clk     high while truncation is on
``spi_sclk``        in     --          SPI clock, up to 10 MHz, asynchronous to the core
``spi_cs_n``        in     spi_sclk    SPI chip select, active low
``spi_mosi``        in     spi_sclk    SPI data in
``spi_miso``        out    spi_sclk    SPI data out, high impedance while ``spi_cs_n`` is high
``test_mode``       in     static      test mode; may change only while ``rst_n`` is low
``scan_en``         in     clk_core    scan shift enable (see Test mode)
==================  =====  ==========  =============================================================

Port timing is given against the port's clock: link inputs have 5.6 ns of input delay against the
rising edge of ``lnk_clk`` and SPI 50 ns against ``spi_sclk``. The output port's windows are given
under Output. The board loads each output with 5 pF.

Link input
----------

Each link carries a stream of 32-bit words, eight nibbles a word, the most significant nibble first.
Between packets a readout chip sends the idle word ``0x1ACFFC1D``. A packet has 40 words:

=======  ============================================================================
word     content
=======  ============================================================================
0        header: [31:24] marker ``0xA5``, [23:12] event number, [11:0] bunch crossing
1, 2     common-mode words: [29:20] common-mode ADC value, other bits ignored
3 to 39  channel words of channels 0 to 36
=======  ============================================================================

A channel word holds two flags and three 10-bit fields:

===========  ==================================================================
bits         field
===========  ==================================================================
[31]         TOT flag: field B holds time over threshold instead of ADC(-1)
[30]         TOA flag: field C holds a valid time of arrival
[29:20]      field A: ADC
[19:10]      field B: previous-crossing ADC, ADC(-1), or time over threshold
[9:0]        field C: time of arrival
===========  ==================================================================

Word alignment
~~~~~~~~~~~~~~

A receiver shifts in one nibble per ``lnk_clk`` cycle and looks for the idle word at every nibble
position. It is aligned once it has seen four idle words in a row at the same position. While aligned
it looks at each whole word between packets: an idle word is accepted, a word with ``0xA5`` in
[31:24] starts a packet, and any other word counts as a miss. Four misses in a row lose alignment,
and the search starts anew. Inside a packet the words are stored without inspection, except that the
idle word ends the packet early. The readout chips never send the idle word inside a packet.

Trigger accepts and slots
~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``lnk_clk`` cycle in which ``lnk_frame`` is high is one trigger. A trigger number (12 bits)
counts every trigger seen while the link side is armed, from 0 after each reset. The readout chips
number their packets the same way. A trigger is accepted when every link has a free slot for it
(each link has six slots). Otherwise it is refused and counted in ``TRIG_REFUSED``, and no link
opens a slot for it.

For each accepted trigger, each link receiver fills exactly one slot, in trigger order. The oldest
open slot of a link is closed as follows:

==============  ================================================================================
status (code)   when
==============  ================================================================================
complete (0)    a packet whose event number equals the slot's trigger number ended after 40 words
short (1)       such a packet ended early at an idle word
late (2)        no packet started within ``LINK_TIMEOUT`` link cycles after the trigger
missing (3)     a packet with a newer event number arrived first (that packet is then matched
                against the next open slot)
unaligned (4)   the link was not aligned when the slot became the oldest, or lost alignment
disabled (5)    the link is disabled in ``CTRL.LINK_EN``
==============  ================================================================================

Event numbers are compared modulo 4096, which is exact while every packet arrives within 2047
triggers of its own: the difference from the slot's trigger number is newer when
it lies in 1 to 2047 and older when it lies in 2048 to 4095. A packet whose event number is older
than the oldest open slot's trigger, or that arrives while no slot is open, is discarded and counted
in the link's ``LINK_ERRORS``. A newer packet that arrives while no further slot is open closes the
oldest slot as missing and is then discarded. A link therefore never puts the data of one trigger in
the slot of another, whatever it delivers.

A packet starts in the link cycle in which its header word is complete, and it is on time if that
cycle is at most ``LINK_TIMEOUT`` cycles after the trigger. A trigger's slot opens in the link cycle
after the trigger, so a header completed earlier is matched against the slots already open. A
discarded packet does not stop the timeout of the oldest slot. Slots close in order, so a slot whose
timeout expired while an older slot was still receiving is closed as late as soon as it becomes the
oldest. A trigger that arrives while the link is unaligned has its slot closed as unaligned when
that slot becomes the oldest, and its packet, if it arrives after the link has aligned again, is
discarded. The first alignment after a reset is not counted as a loss. The receiver of a disabled
link keeps aligning, so ``STATUS.ALIGNED`` stays valid, but its words are ignored and nothing is
counted for it. A slot that is open when its link's ``LINK_EN`` bit changes closes as disabled or by
the rules above, and which one is free.

Output
------

``out_clk`` is ``clk_core`` divided by 2. It is low while ``rst_n`` is low and starts to toggle
within four ``clk_core`` cycles after ``rst_n`` rises, on rising edges of ``clk_core`` only.
``out_d``, ``out_frame`` and ``out_busy`` change only on the ``clk_core`` edge at which ``out_clk``
falls, never on one at which it rises. The board samples them on the next rising edge of
``out_clk``, half an ``out_clk`` period after the change. At the pins the outputs keep these
windows around every rising edge of ``out_clk``:

=====================================  ==========  ==========  =======================================================
window                                 100.2 MHz   110.22 MHz  meaning
=====================================  ==========  ==========  =======================================================
setup (output delay, maximum)          8.0 ns      8.0 ns      outputs are stable at least 8.0 ns before the edge
hold (output delay, minimum)           0.0 ns      0.0 ns      outputs keep their value up to the edge
lag behind the falling ``out_clk``     1.38 ns     0.527 ns    half the ``out_clk`` period less 8.0 ns and 3% of the
                                                               period as setup uncertainty, the most by which an
                                                               output may change after the falling edge at the pins
=====================================  ==========  ==========  =======================================================

Because the rising edge of ``out_clk`` launches nothing, the next change after a sampling edge comes
only at the following falling edge.

Each 64-bit word is sent as four 16-bit words, bits [63:48] first. While no event is sent,
``out_frame`` is low and ``out_d`` carries the idle word ``0xBCBC``. An event is a header word, its
body and a trailer word, with ``out_frame`` high for all of them:

=========  ====================================================================================
word       content
=========  ====================================================================================
header     [63:56] ``0xEB``, [55:44] event number, [43:32] body length L in 64-bit words,
           [31:28] flags, [27:0] zero
body       L words: the sub-packets of links 0 to 7, in order
trailer    [63:56] ``0xED``, [55:44] event number, [43:32] L, [31:0] zero
=========  ====================================================================================

The header flags are: [28] truncated, [29] aborted by a reset, [30] some link not complete (a
disabled link included), [31] zero. An aborted event has no body (L is 0) and only flag [29] set. A
short packet of one or two words gives a sub-packet with its header word and no channels. Events
leave in the order in which they were accepted. Events may follow one another with no idle word
between them, so a receiver separates them by L, not by ``out_frame``. At the full output rate an
event takes ``8 * (L + 2)`` core cycles and the output carries up to 62.6 words per event at 200 kHz
with the 100.2 MHz core clock, and 68.9 with the 110.22 MHz one.

Sub-packet
~~~~~~~~~~

=========  ====================================================================================
word       content
=========  ====================================================================================
SP0        [63:32] the link's packet header word (zero unless the status is complete or short),
           [31:0] CRC-32
SP1        [63:61] link number, [60:58] status, [57:53] data words D, [52:37] zero,
           [36:0] channel map (bit c set when channel c is kept)
SP2 ...    D data words: the kept channels, packed
=========  ====================================================================================

Each kept channel contributes, in channel order, its flags and ADC (12 bits), then field B (10 bits)
if the TOT flag is set, then field C (10 bits) if the TOA flag is set, so a packed channel has 12, 22
or 32 bits. The bits fill the data words from bit 63 down, and the last word is padded with zeros, so
D is the packed bit count divided by 64, rounded up, at most 19. The CRC-32 (polynomial
``0x04C11DB7``, initial value ``0xFFFFFFFF``, no reflection, no final inversion) is computed over
the data words in order and then SP1, each word from bit 63 down. A sub-packet has ``D + 2`` words,
so a whole event has 16 to 168 words.

Zero suppression
~~~~~~~~~~~~~~~~

Each of the 296 channels (link l, channel c) has a 32-bit coefficient at address ``37 * l + c``:
[31:24] FRAC, [23:16] MULT, [15:12] zero, [11:0] OFFSET, all unsigned. A channel is kept when

* its slot is complete, or short and the channel's word arrived, and
* its TOT flag is set, or ``256 * ADC - FRAC * ADC(-1) > 256 * OFFSET + 4 * MULT * CM``,

where CM is the common mode of the link's group. FRAC is thus a fraction in 1/256 and MULT a
multiple in 1/64. A channel with the TOT flag has no ADC(-1), so it is always kept.

Common mode
~~~~~~~~~~~

``CTRL.CM_GROUP4`` selects groups of four links (0 to 3 and 4 to 7) or of two (0 and 1, 2 and 3, and
so on). The common mode of a group is the mean, rounded down, of the common-mode values (two a link)
of the group's links whose slot is complete or short with at least three words. Links in any other
state, disabled links included, do not count, so the divisor is 2, 4, 6 or 8. A group with no such
link has a common mode of 0, and none of its channels is kept.

Event buffer and truncation
---------------------------

The event buffer holds 4096 words of 64 bits. Occupancy is the count of words allocated and not yet
sent. Only the body is stored: the framer builds the header and trailer from the event's descriptor. Words are allocated as the packer writes them, the reserved SP0 and SP1 words at the start of
each sub-packet. Each event is checked when the packer takes it, once
every word of the previous event has been allocated:

#. It is dropped and counted in ``DROPPED`` if no descriptor is free or fewer than 16 words are free.
#. It is truncated and counted in ``TRUNCATED`` if truncation is on or fewer than 168 words are free.
   A truncated event keeps SP0 and SP1 of each link (D is 0 and the map still shows the kept
   channels), and its header flag is set.
#. Otherwise it is stored whole.

No setting of the thresholds can therefore overwrite unsent data. An event holds a descriptor from
its check until the framer takes its header, before the header is sent. Truncation is set when an
allocation carries the occupancy above ``TRUNC_ON``, or while fewer than ``DESC_MIN`` descriptors
are free. It ends when the occupancy is below both ``TRUNC_OFF`` and ``TRUNC_ON`` and at least
``DESC_MIN`` descriptors are free. Every event checked from 4 core cycles after the allocation that
set truncation until truncation ends by that condition is truncated (or dropped). One checked
earlier may be stored whole or truncated, so the order is free there. An allocation that sets
truncation wins over the end condition in the same cycle. The rule holds for every pair of
thresholds, ``TRUNC_OFF`` above ``TRUNC_ON`` included. With ``TRUNC_ON`` at 0 every allocation sets
truncation, and it ends only once ``TRUNC_ON`` has been raised. ``DESC_MIN`` of 0 is
legal and turns off the descriptor condition. ``out_busy`` follows the truncation state. At 200 kHz the output sustains about 45 words
of channel data per event beside the 18 words of header, trailer and maps, so ``TRUNC_ON`` should
leave room for bursts above that. Truncation must start while enough descriptors are free for the
whole events ahead of it to drain. With N descriptors (``DESC_ENTRIES``, 48 in this design) and
sustained full events, ``DESC_MIN`` must be at least 32 at 100.2 MHz and 31 at 110.22 MHz. It resets
to three quarters of N (36), which meets both.

SPI
---

SPI is mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sclk``, ``spi_miso`` changes after
the rising edge and is sampled by the master on the next rising edge. Bits are sent most significant
first. A frame starts when ``spi_cs_n`` falls:

=========  =======================================================================================
bits       content
=========  =======================================================================================
0          1 for a read, 0 for a write
1 to 7     register address
8 to 39    write: the 32-bit data. The write takes effect after bit 39.
8 to 15    read: turnaround, ``spi_miso`` low
16 to 47   read: the 32-bit data on ``spi_miso``, driven after rising edges 15 to 46
=========  =======================================================================================

``spi_miso`` is driven from the first rising edge of a frame until ``spi_cs_n`` rises. A write frame
that ends before bit 39 writes nothing, and bits after bit 39 (or 47) are ignored, so raising
``spi_cs_n`` never makes a second write. Reads have no side effects. Writes to read-only registers
and unused addresses are ignored, and unused addresses read 0.

Registers
---------

=======  ================  ====  ============  =============================================================
address  name              type  reset         bits
=======  ================  ====  ============  =============================================================
0x00     ``ID``            RO    0xDCC00004    revision of the register map, 0xDCC00001 in release 1.0,
                                               0xDCC00002 in releases 1.1 to 1.3, 0xDCC00003 in 1.4 to 2.1
0x01     ``CTRL``          RW    0x000001FF    [7:0] LINK_EN, [8] CM_GROUP4, [16] LINK_RST, [17] CORE_RST,
                                               [18] CNT_CLR (from release 1.1)
0x02     ``STATUS``        RO                  [0] RESET_BUSY, [1] ARMED, [2] TRUNCATING, [3] COEF_BUSY,
                                               [4] TRUNC_SEEN, [5] DROP_SEEN (from release 1.4),
                                               [15:8] ALIGNED (link i on bit 8+i)
0x03     ``LINK_TIMEOUT``  RW    2048          [15:0] link cycles from a trigger to the start of its packet,
                                               0 acts as 1
0x04     ``TRUNC_ON``      RW    3072          [12:0] occupancy threshold that sets truncation
0x05     ``TRUNC_OFF``     RW    2048          [12:0] occupancy threshold below which truncation ends
0x06     ``DESC_MIN``      RW    3/4 of N      [5:0] free descriptors below which truncation is held on
0x07     ``COEF_ADDR``     RW    0             [8:0] coefficient address
0x08     ``COEF_DATA``     RW                  write: stores the word at COEF_ADDR, then COEF_ADDR
                                               increments modulo 512; read: the word fetched by
                                               COEF_CMD
0x09     ``COEF_CMD``      WO                  [0] fetch the word at COEF_ADDR into COEF_DATA
0x0A     ``EVENTS``        RO    0             events stored, whole, truncated or aborted
0x0B     ``DROPPED``       RO    0             events dropped
0x0C     ``TRUNCATED``     RO    0             events truncated
0x0D     ``TRIG_REFUSED``  RO    0             triggers refused for want of a slot
0x0E     ``OCCUPANCY``     RO                  [12:0] occupancy, [21:16] free descriptors
0x0F     ``CYCLES_MAX``    RO    0             [9:0] longest event seen, in core cycles from its first
                                               staging read to its last event-buffer write, both counted.
                                               Dropped events are not counted.
0x10+i   ``LINK_ERRORS``   RO    0             link i: [7:0] discarded packets, [15:8] alignment losses,
                                               [23:16] slots closed late, missing or unaligned
0x18     ``MBIST_CTRL``    RW    0x000001FF    [8:0] SELECT (macro m on bit m), [16] START (write 1 to start
                                               a run, reads 0), from release 3.0
0x19     ``MBIST_RANGE``   RW    0x03FF0000    [9:0] FIRST, [25:16] LAST address of the run
0x1A     ``MBIST_DIAG``    RW    0             [5:0] BIT, [15:6] ADDR, [18:16] ELEMENT, [22:20] BACKGROUND,
                                               [27:24] MACRO, [31] ENABLE
0x1B     ``MBIST_STATUS``  RO    0             [0] BUSY, [1] DONE, [2] FAIL (some flag set), [16:8] FLAGS
                                               (macro m on bit 8+m)
0x1C     ``MBIST_CYCLES``  RO    0             [16:0] core cycles of the last run
=======  ================  ====  ============  =============================================================

Unused bits of every register read 0 and ignore writes.

``ID`` names the revision of the register map, not the release. Release 1.1 added ``CNT_CLR`` to the
map and set ``ID`` to 0xDCC00002. Releases 1.2 and 1.3 keep that map, so ``ID`` reads 0xDCC00002 in
releases 1.1 to 1.3. Release 1.4 adds ``TRUNC_SEEN`` and ``DROP_SEEN`` and sets ``ID`` to
0xDCC00003. The other bits of ``STATUS`` are unchanged. Release 3.0 adds the five MBIST registers at
0x18 to 0x1C and sets ``ID`` to 0xDCC00004. ``BUSY`` is high from the start's write cycle until the
test has ended, ``DONE`` from the end of a run until the next start or ``rst_n``, and ``FLAGS`` and
``MBIST_CYCLES`` keep the last run's result until then. ``START`` clears ``DONE``, the flags and the
count in its write cycle.

Counters are 32 bits (``LINK_ERRORS`` fields 8 bits) and stop at their largest value. They are
cleared by ``rst_n`` and, from release 1.1, by ``CNT_CLR``, as are the data-loss flags. ``LINK_RST``, ``CORE_RST`` and
``CNT_CLR`` read 0. Writing 1 to ``LINK_RST`` or ``CORE_RST`` starts a reset of that part, and
``STATUS.RESET_BUSY`` is high until it has ended. Writing both starts a core reset.
``LINK_EN`` is used in the link clock domain and takes effect within 8 link cycles (Trigger accepts
and slots gives the outcome for slots already open). Each write of
``LINK_TIMEOUT`` is carried into the link clock domain as one whole value. Counted in rising
``lnk_clk`` edges after the end of the write cycle, a trigger sampled on edge 4 or later takes the new value,
one sampled on edge 1 or 2 the old value, and one on edge 3 either of them. Each slot keeps the
timeout that it took at its trigger, so a write never moves the deadline of a slot already open.
``CM_GROUP4`` is read at each event start. The truncation thresholds act on the
truncation state, which every event check reads, without waiting for an event start. Counted from
the write cycle W: a ``DESC_MIN`` above the free descriptors sets ``TRUNCATING`` from cycle W+2, with
no event in the buffer if need be (and, from release 1.4, ``TRUNC_SEEN`` from W+3), and a
``TRUNC_OFF`` or ``TRUNC_ON`` write that meets the end condition clears it from W+2. ``TRUNC_ON`` is
compared only in the cycle after an allocation, so a ``TRUNC_ON`` written below the occupancy sets
``TRUNCATING`` two cycles after the first allocation in or after cycle W, and not at all until an
event writes. An event checked in cycle W+1 or earlier follows the old state, and one checked later
follows the state as it stands in its check cycle.

Statistics clear
~~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.CNT_CLR`` sets ``EVENTS``, ``DROPPED``, ``TRUNCATED``, ``TRIG_REFUSED``,
``CYCLES_MAX``, every field of every ``LINK_ERRORS`` register and, from release 1.4, the data-loss
flags ``STATUS.TRUNC_SEEN`` and ``STATUS.DROP_SEEN`` to 0, so that a run can start without a reset.
Nothing else is reset, and the link side stays armed. The write also loads
``LINK_EN`` and ``CM_GROUP4`` from its bits [8:0] and starts the resets of bits 16 and 17 as any
``CTRL`` write does, so software writes the current ``LINK_EN`` and ``CM_GROUP4`` with it.

The register file takes a write in one core cycle, the write cycle. The clear is applied at the end
of that cycle, and the counters count again from the next one. A count that reaches a counter in the
write cycle itself is lost, one that reaches it later is counted. A saturated counter is cleared like
any other and counts again from 0. A count reaches its counter at these times:

=================================  ===============================================================
count                              reaches the counter
=================================  ===============================================================
``EVENTS``, ``TRUNCATED``          one core cycle after the packer has finished the event: its last
                                   event-buffer write, or for an aborted event the abort
``DROPPED``                        one core cycle after the event is refused a place in the buffer
``CYCLES_MAX``                     when the event's last channel enters the packer, 5 or 6 core
                                   cycles before its last event-buffer write, with the event's
                                   whole length, also when the event began before the clear
``LINK_ERRORS`` [23:16]            when the sequencer starts the event, 10 core cycles after its
                                   first staging read
``TRIG_REFUSED``,                  when the link domain's toggle leaves the two-stage synchronizer,
``LINK_ERRORS`` [7:0] and [15:8]   two to four core cycles after it changes, and never while
                                   ``RESET_BUSY`` is high
``STATUS.DROP_SEEN``               with the count of ``DROPPED``, in the same core cycle
``STATUS.TRUNC_SEEN``              in every core cycle in which ``STATUS.TRUNCATING`` is high, and
                                   reads 1 from the next cycle
=================================  ===============================================================

Note that a clear that falls between an event's last channel and its last write leaves the event
counted in ``EVENTS`` but not in ``CYCLES_MAX``. A toggle that has reached only the synchronizer's
first stage when the clear is applied is counted after it. One that is at the synchronizer's output
in the write cycle is lost, like any other count in that cycle.

The flags follow the same rule: a drop in the write cycle neither counts nor sets ``DROP_SEEN``,
and ``TRUNC_SEEN`` is 0 after the write cycle even if ``TRUNCATING`` was high in it. It is set again
only if ``TRUNCATING`` is still high in a later cycle.

Software does not see the write cycle. It lies between the rising ``spi_sclk`` edge of bit 39 of the
frame and five core cycles after it, so the order of the clear and a count that reaches a counter in
that window is free: the count is lost, or it is read after the clear.

The clear meets the other requests of the same write, or of a reset, as follows:

=========================================  ======================================================
request                                    outcome
=========================================  ======================================================
``CNT_CLR`` and ``LINK_RST`` in one write  The counters are cleared in the write cycle and the
                                           reset starts after it. The event in progress is sent as
                                           aborted and adds 1 to ``EVENTS`` (or to ``DROPPED`` if
                                           the buffer has no room for it).
``CNT_CLR`` and ``CORE_RST`` in one write  The counters are cleared in the write cycle and the
(or with both reset bits)                  reset starts after it. The event in progress is
                                           discarded and not counted. An event that the packer
                                           finishes after the write cycle but before the datapath
                                           is cleared is counted in ``EVENTS`` (or ``DROPPED``,
                                           which sets ``DROP_SEEN``) and then discarded unsent,
                                           and the order is free there. The datapath is cleared
                                           several cycles after the write, so ``TRUNC_SEEN`` is set
                                           again if ``TRUNCATING`` was high after the write cycle.
                                           Software that wants both flags at 0 writes ``CNT_CLR``
                                           again once ``RESET_BUSY`` is low.
``CNT_CLR`` while truncation is on         ``TRUNC_SEEN`` is 0 for the one core cycle after the
                                           write cycle and is set again at its end, so every read
                                           after the write frame finds it 1 while ``TRUNCATING``
                                           stays high.
``CNT_CLR`` while a register reset runs    The counters are cleared at once and the reset goes on
                                           unchanged. The order of the clear and the count of the
                                           event that a ``LINK_RST`` aborts is free.
``CNT_CLR`` in the first write after       Cleared as at any other time. After ``rst_n`` the
``rst_n``, ``LINK_RST`` or ``CORE_RST``    counters are already 0. After a register reset the link
                                           toggles count from the first cycle in which
                                           ``RESET_BUSY`` is low.
=========================================  ======================================================

In every register reset, the events that the reset drops from the staging slots and the sequencer,
and the link errors of their slots, are not counted. Only an event that the packer aborts, or that
the event buffer refuses, is counted. An aborted event never counts in ``TRUNCATED``. ``CNT_CLR``
acts in test mode too, where it is a synchronous clear of the counters and flags and not a reset.

Data-loss flags
~~~~~~~~~~~~~~~

From release 1.4, ``STATUS`` carries two sticky flags, so that run control can learn from one read of
``STATUS`` whether the event buffer truncated or refused events since it last cleared the
statistics:

==============  ====  ===================================================================
flag            bit   set
==============  ====  ===================================================================
``TRUNC_SEEN``  4     in every core cycle after one in which ``STATUS.TRUNCATING`` is high
``DROP_SEEN``   5     with every count of ``DROPPED``, whether or not ``DROPPED`` has
                      stopped at its largest value
==============  ====  ===================================================================

Each flag stays set until ``rst_n`` or ``CNT_CLR`` clears it. A clear applies at the end of its write
cycle, as for the counters (Statistics clear). ``DROP_SEEN`` therefore reads 1 exactly when
``DROPPED`` reads other than 0. A read of ``STATUS`` in the cycle in which ``TRUNCATING`` rises finds
``TRUNCATING`` at 1 and ``TRUNC_SEEN`` still at 0, and ``TRUNC_SEEN`` stays 1 after ``TRUNCATING``
falls.

``TRUNC_SEEN`` follows the truncation state, not the count of ``TRUNCATED``. With ``DESC_MIN`` at 0
and ``TRUNC_ON`` above 3,928, events are truncated for want of room while ``TRUNCATING`` stays 0, and
``TRUNC_SEEN`` with it, so such settings need a read of ``TRUNCATED``. With ``DESC_MIN`` at 32 or
more the descriptor rule sets ``TRUNCATING`` first. Losses ahead of the buffer are not flagged:
refused triggers count only in ``TRIG_REFUSED`` and discarded packets only in ``LINK_ERRORS``.

``LINK_RST`` and ``CORE_RST`` leave the flags as they are, as they leave the counters. A flag set
before such a reset is still set in the first cycle after the reset ends, and an event that the reset
makes the buffer refuse sets ``DROP_SEEN`` as it counts in ``DROPPED``. ``CORE_RST`` empties the
event buffer, so ``TRUNCATING`` falls during it while ``TRUNC_SEEN`` stays. After ``rst_n`` both flags
are 0, in the first SPI read as later. In test mode the flags are flops in the scan chains like every
other register, and ``CNT_CLR`` clears them there too.

Coefficient access
~~~~~~~~~~~~~~~~~~

The coefficient memory is not reset, so the board loads all 296 words after power-up. The pipeline
has priority on the memory: an SPI write or fetch waits for a cycle that the pipeline does not use,
and completes within 310 core cycles. ``STATUS.COEF_BUSY`` is high while one is pending, and ``COEF_DATA`` keeps the previously
fetched word until a fetch has completed, so poll ``COEF_BUSY`` before reading it. An SPI frame
takes at least 4 us, so a write completes before the next one can arrive. A fetch written while a
write is pending is carried out after it. A coefficient written while an event is in the pipeline
applies to that event if its channel has not yet been read, so the order is free: load the
coefficients while no triggers arrive.

Memory self-test
----------------

From release 3.0 the chip tests its nine SRAMs with a March test (MBIST) at the core clock. A run
is started by writing ``MBIST_CTRL.START``. It acts as a ``CORE_RST`` with the test added: the link
side is disarmed, the event in progress and the stored events are discarded, an output event in
progress ends at once, every selected macro is tested, and the link side arms again.
``MBIST_STATUS.BUSY`` is high from the start's write cycle until the test has ended, when
``MBIST_STATUS.DONE`` rises with the result, and ``STATUS.RESET_BUSY`` until the link side has armed
again, up to 6 link and 6 core cycles later. Configuration registers and counters are kept, as in ``CORE_RST``, and the
run needs ``lnk_clk`` running.

Macros are numbered as follows in ``SELECT``, ``MACRO`` and ``FLAGS``:

======  ===============  ==========  =====
number  macro            words       bits
======  ===============  ==========  =====
0 to 3  staging 0 to 3   512         32
4       coefficients     512         32
5 to 8  banks 0 to 3     1,024       64
======  ===============  ==========  =====

The test is March C- in each of seven data backgrounds, in this order:

=======  ======================================================
element  operations at each address, in address order
=======  ======================================================
0        write D, addresses up
1        read D, write ~D, up
2        read ~D, write D, up
3        read D, write ~D, down
4        read ~D, write D, down
5        read D, up
=======  ======================================================

Background 0 is all zeros. In background b (1 to 6) bit j of the word is bit b-1 of j, so
background 1 is ``0xAAAAAAAA`` in a 32-bit word. A 32-bit macro takes bits [31:0] of each 64-bit
background. The addresses run from ``FIRST`` up to ``LAST`` and back, modulo 1,024, so a range holds
N = ((``LAST`` - ``FIRST``) mod 1024) + 1 addresses. A 512-word macro takes no operation at an
address of 512 or more. A macro fails when any bit that it reads differs from the expected one.

A run takes exactly 70 N + 9 core cycles from the cycle in which the macros are enabled to the
cycle in which ``DONE`` rises, whatever the selection, and ``MBIST_CYCLES`` holds that count. A full
range (N = 1,024) takes 71,689 cycles, 715.5 us at 100.2 MHz and 650.4 us at 110.22 MHz. The
reset sequence before and after adds at most 9 link and 46 core cycles, as for ``CORE_RST``.

The diagnostic inverts the expected value of bit ``BIT`` of macro ``MACRO`` in the read of element
``ELEMENT`` at address ``ADDR`` in background ``BACKGROUND``, so that run must end with that macro's
flag set, every other flag clear and ``MBIST_CYCLES`` unchanged. The flag is set only when that
read takes place, so a diagnostic changes nothing when ``ELEMENT`` is 0, 6 or 7, ``BACKGROUND`` is
7, ``MACRO`` is 9 or more or not selected, ``ADDR`` lies outside the range or at 512 or more on a
512-word macro, or ``BIT`` is 32 or more on a 32-bit macro.

A tester or software runs the test as follows:

#. Write ``MBIST_RANGE``, ``MBIST_DIAG`` (``ENABLE`` 0 for a production test) and ``MBIST_CTRL``
   with ``SELECT`` and ``START``.
#. Poll ``MBIST_STATUS`` until ``BUSY`` is low and ``DONE`` is high, and ``STATUS.RESET_BUSY`` low.
#. Check that ``MBIST_CYCLES`` reads 70 N + 9 and that ``FLAGS`` is 0.
#. Load the 296 coefficients again if macro 4 was selected. Staging and bank contents need nothing,
   since the run clears their slots and descriptors.

Where requests meet the test, the outcome is:

==============================================  ===============================================================
request                                         outcome
==============================================  ===============================================================
start during traffic or while armed             as ``CORE_RST``: events in progress and stored are discarded,
                                                the output event is cut, then the test runs
start while ``LINK_RST`` or ``CORE_RST`` runs   the test runs in that sequence if it has not yet disarmed the
                                                link side, else in a second sequence right after it; it runs
                                                once, with the datapath cleared
start while ``MBIST_STATUS.BUSY`` is high       the write is ignored, as are writes to ``MBIST_CTRL``,
                                                ``MBIST_RANGE`` and ``MBIST_DIAG`` while busy
start after ``DONE`` while ``RESET_BUSY``       a second test runs in a sequence of its own once the
is still high                                   link side has armed
``LINK_RST`` or ``CORE_RST`` during the test    the test runs to its end; the reset then runs as a sequence
                                                of its own, and ``RESET_BUSY`` stays high through both
``rst_n`` during the test                       ends it at once; every MBIST register returns to its reset
                                                value and the tested macros hold undefined data
``COEF_DATA`` or ``COEF_CMD`` written while     ignored: nothing is written or fetched and ``COEF_ADDR``
``MBIST_STATUS.BUSY`` is high                   does not step. The test overwrites the coefficients, and
                                                software loads them after it
``CNT_CLR`` during the test                     clears the counters as at any other time
start in the first cycle after ``rst_n``,       accepted; one written before the link side has armed waits
``LINK_RST`` or ``CORE_RST`` ends               until it has, as a register reset does
``test_mode`` or ``scan_en`` during the test    ``test_mode`` may change only while ``rst_n`` is low, which ends
                                                the test. In test mode ``START`` has no effect and no macro is
                                                in BIST mode
==============================================  ===============================================================

After a run, every tested address of a selected macro holds background 6.

Resets
------

===============  ==============  ==================================================================
reset            minimum length  what it resets
===============  ==============  ==================================================================
``rst_n`` low    1 us            everything; registers return to their reset values
``LINK_RST``     (internal)      link receivers, trigger counter, staging slots at both ends, the
                                 event sequencer. The event in progress is closed as aborted. The
                                 event buffer and the output keep sending the stored events.
``CORE_RST``     (internal)      as ``LINK_RST``, and also common mode, zero suppression, packer,
                                 event buffer and framer. The event in progress and the stored
                                 events are discarded, and an output event in progress ends at
                                 once (``out_frame`` falls).
``spi_cs_n`` hi  none            the SPI frame logic only
===============  ==============  ==================================================================

``rst_n`` is asserted asynchronously and released through two-stage synchronizers in the core and
link domains. Its 1 us covers the synchronizers of every clock and the reset sequence below with
margin. The register resets run a fixed sequence: the link side is disarmed, the core holds
the sequencer (the event in progress is sent as aborted, and staged events that had not started are
dropped), the link domain is reset, the core clears its slot counts once it has seen the link domain
in reset, and once every slot count and synchronizer reads zero and at least 16 link cycles have
passed, the link domain is released, then the core read side, and the link side arms again. Configuration
registers and counters are kept.

No port accepts a transfer while the logic behind it is in reset. ``lnk_frame`` is ignored, and the
trigger number does not count, until the link side is armed (``STATUS.ARMED``). The link side arms
at most 64 link cycles after ``rst_n`` rises, so a trigger in the first link cycle after ``rst_n``
rises is ignored. A register reset ends (``STATUS.RESET_BUSY`` falls) only once the link side has
armed again, so a trigger in any link cycle after the core cycle in which ``RESET_BUSY`` reads 0 is
accepted, as event 0 if it is the first. A register reset restarts word alignment, so the board
waits for ``STATUS.ALIGNED`` of every enabled link before the first trigger, as after ``rst_n``. A
register reset written before the link side has armed waits until it has. The register
resets need ``lnk_clk`` running. Event numbers restart at 0 after each reset. SPI frames are ignored
while ``rst_n`` is low and are served during ``LINK_RST`` and ``CORE_RST``. A frame whose
``spi_cs_n`` falls one core cycle or more before ``rst_n`` rises stays ignored after ``rst_n`` rises,
up to the rise of ``spi_cs_n``, and none of its bits is taken (``spi_miso`` stays at high impedance). A frame whose ``spi_cs_n`` falls as
``rst_n`` rises or later is served. For one that falls within the last core cycle before, the
outcome is free between the two, and the frame is never taken in part. The output sends the idle
word while the framer is in reset.

In test mode every reset comes from ``rst_n`` alone: ``LINK_RST``, ``CORE_RST`` and the ``spi_cs_n``
frame reset have no effect, so nothing shifted into a chain can reset a flop.

Test mode
---------

In test mode the link and SPI clock roots take the clock on ``clk_core``. ``scan_en`` high selects
shift. ``scan_en`` must be low in functional mode (``test_mode`` low), because it selects the scan
input of every flop and holds open the clock gates of the register banks, whatever the level of
``test_mode``. There are 16 scan chains: chain c enters on ``lnk_d[2c]`` and leaves on ``out_d[c]``.
Chains 4g to 4g+3 form scan group g. In shift the tester drives a Gray-coded phase on ``lnk_d[3]``
and ``lnk_d[1]`` (00, 01, 11, 10 for groups 0 to 3), and the flops of group g shift only in the
test-clock cycle whose phase is g, so each group shifts at a quarter of the test clock and the
groups' edges are a quarter of the shift period apart. The chain order, the groups and the stagger
are listed in the scan description delivered with the layout.
