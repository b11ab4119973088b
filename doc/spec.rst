Espanola-DCC specification
==========================

Espanola-DCC concentrates the data of four calorimeter readout chips on a front-end board. Eight
4-bit links bring one 40-word packet per trigger accept on each link. The core reads the eight links
in turn at one word per core cycle, forms the common mode of each group of links, removes the
channels below threshold, packs the kept channels into one CRC-protected sub-packet per link and
writes the event into a 32 KiB event buffer. A 16-bit framer sends the buffered events to the
board's optical serializer on a forwarded 50.1 MHz clock. Registers and the coefficient memory are
reached over SPI.

The chip is one flat hardened level, ``espanola_dcc``, in IHP SG13G2 with a 77-pad ring, seal ring
and fill. The top module holds the pads and ``dcc_core u_core``. Everything seen at the ports and
registers (formats, rules, registers, reset behaviour) is specified in ``interface.rst`` and is not
repeated here.

This is the specification of the main line after release 1.4. It has the function of release 1.1,
which added a statistics clear (``CTRL.CNT_CLR``) and a new ``ID`` value to release 1.0, the
functional clock gates of release 1.2, which clock the register banks that hold on most cycles only
when they load (Functional clock gates), the spare cells of release 1.3 (Spare cells) and the two
data-loss flags of release 1.4 in ``STATUS``, which 1.4 made as a metal-only change on 1.3's layout
(Release 1.4) and which the RTL now carries. The core clock comes in a second speed grade of
110.22 MHz, for which the layout is built and which is signed off beside the 100.2 MHz part (Speed
grades). The floorplan, pads and clocking described below are those of release 1.3.

Data flow
---------

Each link receiver deserializes its link on ``lnk_clk``, finds the word boundary and writes exactly
one slot into its staging memory for every accepted trigger, whatever the link delivers. Two links
share one two-port staging macro, written on the link clock and read on the core clock. Filled and
freed slot counts cross between the clocks in Gray code.

An event is handled in two phases. In the first, the sequencer reads the status word, the two
common-mode words and the header of all eight links through the four staging read ports at once,
four words a cycle, so that every group mean is known before the first channel needs it. These
words bypass zero suppression. In the second, it reads the 37 channel words of link 0 to link 7 in
order, one a cycle. Each channel word meets its coefficient, is kept or dropped, and the kept ones
are packed into 64-bit words and written to the four interleaved event-buffer banks. The pipeline
never stalls: an event that cannot be stored whole is truncated or dropped when it is admitted,
never held back.

The framer reads the stored events in order, one 64-bit word every eight core cycles, and sends
them as 16-bit words with ``out_clk`` at half the core clock.

Units
-----

=========================  =================  ====================  ===========  =======================================================  =======
unit                       module             instance              clock        function                                                 planned
=========================  =================  ====================  ===========  =======================================================  =======
link receiver (x8)         ``link_rx``        ``u_link0..7``        link         nibble deserializer, word alignment, event-number        4,800
                                                                                 check, slot timeout, staging write
staging control (x4)       ``stage_ctl``      ``u_stage_ctl0..3``   link, core   two links per macro, six slots a link, Gray counts       1,400
trigger control            ``trig_ctl``       ``u_trig``            link         trigger number, acceptance, arming                       (1)
event sequencer            ``event_seq``      ``u_seq``             core         waits for all eight slots, issues the staging reads      900
common mode                ``cm_avg``         ``u_cm``              core         group means over 2 or 4 links                            800
zero suppression           ``zs_pipe``        ``u_zs``              core         coefficient read, products, compare, field select        3,500
packer                     ``packer``         ``u_pack``            core         bit packing into 64-bit words, channel map, CRC-32       5,000
                                                                                 longest event, zeroed by ``CNT_CLR`` from release 1.1
event-buffer manager       ``evbuf``          ``u_evbuf``           core         bank interleave, occupancy, admission, truncation,       6,500
                                                                                 descriptors
output framer              ``framer``         ``u_framer``          core         64 to 16-bit framing, idle words, out_clk phase          2,000
SPI slave, registers       ``spi_slave``,     ``u_spi``,            SPI, core    mode 0 frames, register file, coefficient access,        3,500
                           ``regfile``        ``u_regs``                         statistics clear (from release 1.1)
reset sequencer            ``reset_seq``      ``u_rstseq``          core, link   register-bit reset sequence and arming                   (1)
clocks, resets, test       ``clk_rst``,       ``u_clk_rst``,        all          test clock muxes, scan-group gates, reset                300
                           ``test_ctrl``      ``u_test``                         synchronizers, out_clk divider
SRAM interface registers   in ``evbuf``,                            core         a register at every macro output                         1,500
                           ``stage_ctl``
memory self-test           ``mbist_ctl``      ``u_mbist``           core         March sequence, range, backgrounds, diagnostic match,    500
                                                                                 cycle count (from release 3.0)
MBIST compare groups (x7)  ``mbist_group``    ``u_mbist_*``         core         pins register, data background, lane compare, fail       1,300
                                                                                 flags (from release 3.0)
=========================  =================  ====================  ===========  =======================================================  =======

(1) ``trig_ctl`` and ``reset_seq`` share the remaining 800 cells of the 31,000 planned. The
planned counts are estimates. The descriptor count ``DESC_ENTRIES`` (16 to 48) moves about 100
cells an entry, and it is set after the first synthesis to the value that brings the total nearest
31,000. The first synthesis of the whole chip gave 25,446 standard cells at 32 entries
(``runs/synth-02.rst``, which also has the counts by unit), so the count is 48, the end of the
range. At 48 entries the release run rc3 (``runs/release-1.0.rst``) counts 24,601
logic cells, 26,237 with buffers and ties, so the chip stays below the estimate of about 31,000.
The memory self-test of release 3.0 was planned at 1,800 cells and came to 3,422 in its own units
(308 in the controller, 3,114 in the seven groups) and 343 in the units it touches, 26,502 for the
chip from synthesis against release 2.1's 22,737 (``runs/mbist-01.rst``).

SRAMs, clock gates and synchronizers sit behind wrappers: ``sram_2p_512x32``, ``sram_1p_512x32``,
``sram_1p_1024x64`` (macro instance ``u_macro``), ``clock_gate``, ``clock_mux``, ``reset_mux``,
``clock_buf`` (cell instance ``u_cell``) and the two-stage synchronizer wrapper.

Pipeline
--------

Every stage below is one register. A channel word whose staging address is presented in cycle n
is written to its bank in cycle n + 9.

=====  ===========================  ===================================================================
stage  register                     content
=====  ===========================  ===================================================================
1      staging address              read address at the four B ports, from the sequencer
2      staging data                 the four macros' outputs, registered at their pins
3      link mux                     the word of the link being read, and beside it the coefficient,
                                    addressed from the channel counter in stage 2, at its macro
4      products                     FRAC times ADC(-1) and MULT times CM
5      subtract                     the two sides of the keep rule
6      compare and field select     keep bit, flags, packed length (12, 22 or 32 bits) and fields
7      packer length and pointer    bit pointer plus length, the packer's only loop
8      packer shift and merge       kept bits shifted into the 64-bit word being filled
9      CRC and bank write register  CRC-32 update, address, bank select and data at the bank inputs
10     bank write                   the bank captures the word
=====  ===========================  ===================================================================

Each word's packed length is known one stage before the shift, so the loop in stage 7 is only the
bit-pointer add. Kept data fills at most one bank write every two cycles (32 bits a cycle at most),
so the map word (SP1) and the header and CRC word (SP0) of each link are written to slots reserved
at the start of its sub-packet in the spare write cycles that follow.

Event cycle table
~~~~~~~~~~~~~~~~~

The throughput goal counts from the cycle of the first staging read of an event to the cycle of its
last event-buffer write, both included. ``CYCLES_MAX`` and the testbench's ``FIGURE event_cycles``
measure the same interval. A full event with every channel kept takes:

==========  ======  ==============================================================================
cycles      count   work
==========  ======  ==============================================================================
1 to 2      2       status words of links 2j (cycle 1) and 2j+1 (cycle 2) on port j
3 to 6      4       common-mode words, four a cycle
7 to 8      2       packet headers, four a cycle
9 to 304    296     channel words, link 0 channel 0 to link 7 channel 36, one a cycle
305 to 313  9       stages 2 to 10 of the last channel word, which is written in cycle 313
314 to 315  2       SP1 and SP0 of link 7, after its CRC has taken SP1
==========  ======  ==============================================================================

The total is 315 cycles against the goal of 330. When the last channel of link 7 overflows the
data word being filled, the bits left over take one more bank write before SP1 and SP0, and the
event takes 316 cycles. That is the worst event of the testbench's sustained run in the release
run rc3 (``bench_event_cycles``, ``runs/release-1.0.rst``), and it leaves 14
cycles of margin. Every register added to this path later is booked in the table below, with its
reason, before it is merged.

=========================  ======  ========
added register             cycles  margin
=========================  ======  ========
(none)                     0       14
=========================  ======  ========

The common-mode words are read before the headers so that the means have time. The last of them
is in the staging data register at the end of cycle 7, and the first channel word reaches the
products in cycle 12, so ``cm_avg`` has cycles 8 to 11 for the sum and the division by 2, 4, 6 or 8.
The status words are read first because they decide which links count in a mean.

Memories
--------

=====================  ===================================  ================  ==================================  ==============================================
instance               macro                                size (um)         ports and clocks                    placement
=====================  ===================================  ================  ==================================  ==============================================
``u_stage0..3``        RM_IHPSG13_2P_512x32_c2_bm_bist      685.49 x 219.77   A written on the link clock,        ``u_stage0``, ``u_stage1`` on the west edge
                                                                              B read on the core clock            (R90, pins east), ``u_stage2``, ``u_stage3``
                                                                                                                  on the north edge (R0, pins south)
``u_coef``             RM_IHPSG13_1P_512x32_c2_bm_bist      416.64 x 191.34   core clock, pipeline reads,         centre, north of ``zs_pipe`` (R0, pins south)
                                                                              SPI writes and fetches
``u_bank0..3``         RM_IHPSG13_1P_1024x64_c2_bm_bist     784.48 x 336.46   core clock, packer writes,          east column, ``u_bank0`` and ``u_bank2`` MX
                                                                              framer reads                        (pins up), ``u_bank1`` and ``u_bank3`` R0
=====================  ===================================  ================  ==================================  ==============================================

The wrappers tie ``A_DLY`` and ``B_DLY`` high, tie the bit masks high and tie off the BIST ports.
Every signal pin of these macros lies on one long edge, on Metal2, and their obstructions cover
Metal1 to Metal4. Their supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 stripes across
the short dimension.

Macro timing
~~~~~~~~~~~~

The figures below are the kit's Liberty tables at the slow corner (1.08 V, 125 C) over their full
slew and load range.

==================  ================  ====================  ================  ================
macro               clock to output   setup, ADDR and DIN   setup, MEN/WEN    hold, ADDR/DIN
==================  ================  ====================  ================  ================
2P 512x32           6.45 to 6.86 ns   at most -0.07 ns      at most 0.97 ns   1.38 / 1.20 ns
1P 512x32           6.27 to 6.69 ns   at most -0.07 ns      at most 0.97 ns   1.38 / 1.08 ns
1P 1024x64          7.17 to 7.58 ns   at most -0.07 ns      at most 0.97 ns   1.38 / 1.22 ns
==================  ================  ====================  ================  ================

A bank's output path at the slow corner takes 7.58 ns to the pin, 0.38 ns of late derate (5%), the
0.30 ns setup uncertainty and about 0.2 ns of register setup, 8.5 ns of the 9.98 ns period. The
remaining 1.5 ns cannot hold a four-way bank mux and a route across the 784 um macro, and the
staging and coefficient macros leave 2.3 to 2.5 ns, too little for the link mux across the chip or
a multiplier. Every macro output therefore goes straight into a register placed at its pins, and no
logic follows a macro in the same cycle.

The macro inputs are easy for setup but need about 1.0 ns of hold at the slow corner (1.4 ns at
the extremes of the address tables). A register at the pins gives 0.5 ns of clock to output, so
each data and address pin needs about 0.6 ns of added delay, one ``sg13g2_dlygate4sd3_1`` (0.82 ns
slow). The design drives 576 such pins (56 on each staging macro, 44 on the coefficient macro, 77 on
each bank), which makes about 9,400 um2 of hold buffers, about a sixth of the 8% budget (about
55,000 um2 of the planned cell area). The hold buffers at the macro inputs are counted in that
budget. The kit's fast macro views are characterized at -55 C and stand in for the -40 C fast
corner, so fast-corner hold figures at the macros are estimates.

Staging
~~~~~~~

Each staging macro holds six slots for each of its two links, 41 words a slot:

============  ==================================================================================
word          content
============  ==================================================================================
0             status word: [31:29] status code, [28:23] words received, [11:0] trigger number
1             packet word 0, the header
2, 3          packet words 1 and 2, the common-mode words
4 to 40       packet words 3 to 39, channels 0 to 36
============  ==================================================================================

Link 2j uses words 0 to 255 and link 2j+1 words 256 to 511 of macro j. Slot s of a link starts at
41 s from its base (words 0 to 245 used, 246 to 255 free). The status codes are those of the
interface. The status word is written when the slot closes, and the filled-slot count steps after
it. Words past the received count keep whatever they held, which never reaches the output, because
the sequencer and the keep rule use the count.

Port A alternates between the two links, link 2j writing in even and link 2j+1 in odd link
cycles. A link delivers one word in eight link cycles, so either link has four write chances per
word and the status write never delays packet data.

The receiver compares the event number of each packet header with the trigger number of its oldest
open slot, discards older packets, closes the slot as missing for a newer one and closes it as late
when ``LINK_TIMEOUT`` expires (the rules are the interface's). ``LINK_TIMEOUT`` reaches ``u_trig``
as a held word with a toggle. The register file flips ``cfg_timeout_toggle`` with every write, and
the link side loads its copy once the toggle has passed a two-stage synchronizer, so the copy takes
only a settled word. The copy is reset by ``rst_n`` alone, through a link-domain synchronizer of its
own, and keeps its value through the register resets, as the register does. Each accepted trigger
loads its slot's count from the copy. Since every accepted trigger opens a
slot on every link at once, slot k mod 6 holds trigger k on every link, and the sequencer starts
event k once all eight filled counts have passed it. It frees the slot after the event's last
staging read.

Coefficient memory
~~~~~~~~~~~~~~~~~~

The coefficient address is the channel counter, ``37 * l + c``. The pipeline reads it in 296 of at
least 500 core cycles between triggers, and an SPI write or fetch takes the first cycle the
pipeline leaves free.

Event buffer
------------

The event buffer is four 1024x64 banks, 4,096 words. Word address w lies in bank w[1:0] at row
w[11:2], so the packer's consecutive writes visit each bank once in four words. Each access
enables one bank only: a packer write enables bank w[1:0] of its word address with ``WEN``, and a
framer read enables bank w[1:0] of the word that it reads with ``REN``. In any core cycle at most
one bank is written and at most one is read, never the same one, and a bank's ``MEN`` is high only in
a cycle in which it is written or read. The framer reads the stored words in the order of their
addresses, from word 0 after ``rst_n`` or a datapath clear. The packer has
priority. It writes at most one data word every two cycles to consecutive addresses, and SP0 and
SP1, which lie in two different banks, in the spare cycles, so no bank is written in more than two
cycles running, and the framer is built for a wait of at most three cycles. It needs one word in
eight cycles, and a read takes three cycles after it is granted (address, macro output register, bank
mux, which works on the registered outputs), so the framer issues each read eight cycles ahead.

Event header and trailer words are not stored. The framer builds them from the descriptor (start,
length, event number, flags), so the buffer holds only the bodies. A descriptor entry stores 22 bits:
the event number (12), the length in words (8) and the incomplete and truncated flags. The start
follows from the previous event's start and length, and an aborted event is the only one of length
0, so neither is stored.

Admission and truncation
~~~~~~~~~~~~~~~~~~~~~~~~

The largest sub-packet has 37 channels of 32 bits, 1,184 bits or 19 data words, plus SP0 and SP1,
so the largest body is 8 x 21 = 168 words. A truncated body is 8 x 2 = 16 words. These are the two
free-space figures of the interface's admission rule. An event is checked when the packer starts
its link 0 sub-packet, which happens in cycle 15 of the event at the earliest. The previous event
wrote its last data word in its cycle 313 and reserved its SP0 and SP1 at the start, and the next
event's cycle 1 is at the earliest that event's cycle 305, so the check comes at least five cycles
after the previous event's last allocation, counting a last word that overflows into cycle 314. No words are then in flight, the free space is exact,
and an event admitted whole or truncated always fits. The same five cycles meet the rule that an
allocation which sets truncation truncates an event checked four cycles or more later. Truncation
ends only with the occupancy below both ``TRUNC_OFF`` and ``TRUNC_ON``, so no pair of thresholds
ends it in the cycle after it is set. An RTL assertion checks the rule against the interface's end
condition.

Output rate and descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output carries 50.1 MHz x 16 bits, 12.5 M words of 64 bits a second, or 62.6 words an event at
200 kHz. Every event spends 18 of them on its header, trailer and the eight SP0/SP1 pairs, so about
45 words of channel data an event can be sustained. Larger events must be absorbed by the buffer,
and a sustained run of them is truncated in part.

Descriptors bound the number of stored events. An event holds its descriptor until the framer
takes its header (interface, Event buffer and truncation). Truncation starts at the check that
leaves fewer than ``DESC_MIN`` descriptors free, when n = ``DESC_ENTRIES - DESC_MIN + 1`` whole
events hold descriptors, the checked one included. The framer may have taken the header of one
more whole event just before that check. That event no longer holds a descriptor but still has
all of its words to send, so the output needs up to (n + 1) r event periods before it reaches the
first truncated event, where r is an event's output words over 62.6 (2.72 for a full event of 170
words). Fewer than (n + 1) r events arrive in that time. Each of them takes a descriptor, and only
the n whole events give theirs back. No event is dropped when these arrivals number at most
``DESC_ENTRIES``, which holds when (n + 1) r is at most ``DESC_ENTRIES + 1``, or::

    DESC_MIN >= (DESC_ENTRIES + 1) * (r - 1) / r + 1

For full events this is 12 at 16 entries, 22 at 32 and 32 at 48, and for 72-word bodies 7 at 32. The
reset value of ``DESC_MIN``, three quarters of ``DESC_ENTRIES``, meets the bound for full events at
every size and at both grades (36 against 32 at 48 entries). In a sustained run of full events about
29% are then stored whole, since f x 170 + (1 - f) x 18 = 62.6 words. The occupancy thresholds act
only when events are large and descriptors are many, and whatever the settings, the admission rule
keeps stored data intact. ``DESC_ENTRIES`` is chosen between 16 and 48 by cell count as stated under
Units, and the testbench's sustained run keeps ``DESC_MIN`` at its reset value, which meets the bound
above.

Memory self-test
----------------

Release 3.0 adds a memory built-in self-test (MBIST) that runs a March test on every macro at the
core clock of either grade. Software starts it over SPI and reads one flag a macro afterwards. The
test runs inside a core reset sequence of ``u_rstseq``, in the step in which the link domain is
held in reset and the core read side and datapath are cleared, so no functional access can reach a
macro while it runs.

Structure
~~~~~~~~~

==========================  ===========================  ==============  ===============================================
part                        instance                     clock           function
==========================  ===========================  ==============  ===============================================
controller                  ``u_mbist``                  core group 2    March sequence, address range, backgrounds,
                                                                         diagnostic match, cycle count, done
compare groups              ``g_mbist_stage[0..3]``,     the macros'     pipeline register at the macro pins, data
                            ``u_mbist_coef``,            own core        background, compare of every lane, sticky
                            ``g_mbist_bank[0..1]``       group clock     fail flag a macro
configuration and status    in ``regfile``               core group 2    select, range, diagnostic, status, cycles
sequence step               in ``reset_seq``             core group 2    holds the link domain in reset while MBIST runs
==========================  ===========================  ==============  ===============================================

The controller produces one operation a cycle (an address, read or write, the background and its
polarity, and the diagnostic match) in its output register. A compare group takes it into a second
register at its macros' pins, where it drives the BIST port of each selected macro. The second
register turns 18 bits that cross the core into the 581 driven BIST pins at the macro edges, so
that no wide bus crosses the core and the pattern gates and hold delay cells sit at the pins. The
farthest pin lies about 1.6 mm from the controller, which one cycle at 9.072 ns could reach, so the
register is there for the wiring and not for the period. The read data is taken by the functional output register at the
macro's pins (``rd_data`` of ``stage_ctl``, ``bank_q`` of ``evbuf`` and the coefficient register
of ``zs_pipe``), whose clock gate the test holds open, and the group compares that register with the
expected word one cycle later. No logic follows a macro output in its own cycle, as in the
functional paths (Macro timing). The compare works in slices of 16 lanes, each registered where its
lanes lie, since a bank's read lanes span the whole 800 um edge of the macro. A group stores a fail
for a macro one cycle after any slice of a read differs, and the flag stays set until the next
start.

The banks are grouped by the channel that they face, ``u_bank0`` with ``u_bank1`` and ``u_bank2``
with ``u_bank3``. A channel is 90 um wide and its rows are cut by the two halos and held free by the
pin blockages, so each group sits at its channel's mouth beside the bank output registers, and its
nets run along the channel to both pin edges. Each staging
macro and the coefficient macro has a group of its own, clocked by the core group clock of its
port B or of the macro.

Access through the BIST ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro is driven through its own BIST port, not through a multiplexer ahead of its functional
inputs. The costs of the two choices:

==============================  ===============================================  ================================================
item                            BIST ports (chosen)                              multiplexer on the functional inputs
==============================  ===============================================  ================================================
cells on functional paths       none; one input added to three clock-gate        a mux2 on each of 576 macro inputs
                                enables and to the coefficient grant
area                            compare groups, pattern gates and about          576 mux2, about 10,000 um2, on top of the groups;
                                9,300 um2 of hold delay cells at 568 BIST        the existing delay cells serve
pins and nets                   no new pins; the BIST pins are routed today to   no new nets at the macros
                                tie cells, and about 570 of them get a driven
                                net from the group at the same Metal2 edge
staging port A                  ``A_BIST_EN`` and ``A_BIST_CLK`` switch it to    needs a glitch-free clock mux on the link tree,
                                the core clock inside the macro                  with its own SDC
hold at the macro inputs        about 570 more inputs that need one delay cell   none added
==============================  ===============================================  ================================================

Counted with the hold delay cells the two options cost about the same area, so the choice rests on
the functional paths, which the BIST ports leave untouched, and on staging port A's clock. The net
length at the pin edges is the cost of the chosen option. The first full layout measures
it and the congestion at the bank and staging pin edges (``runs/mbist-01.rst``).

Each macro's ``BIST_CLK`` is tied to the net of its port's ``CLK``, so the Liberty arcs from ``CLK``
time the reads under BIST as they time functional reads, and the BIST inputs are timed to the same
clock. Staging port A is the exception: its ``A_CLK`` is the link clock, and its ``A_BIST_CLK`` is
the core group clock of its port B. The test writes only through port A and reads only through port
B, the paths that the function uses. ``A_DOUT`` is not read, so no arc is missing. The bit masks are
tied high, the BIST port's unused read or write enable low.

``BIST_EN`` has no timing arc. The datasheet forbids any operation in the cycle before and after
it changes, with ``MEN`` and ``BIST_MEN`` low. The controller raises ``BIST_EN`` two cycles before
the first operation at the pins and lowers it two cycles after the last, and the functional side is
held in reset from long before to long after (the sequence step below). Each wrapper asserts in the
RTL that ``MEN`` is low in every cycle in which ``BIST_EN`` is high or has just changed, on each of
its port clocks. ``BIST_EN`` of a macro is also held low in test mode, so no macro is enabled by BIST
logic in shift or capture, whatever the scan chains hold.

Algorithm
~~~~~~~~~

The test is March C- run once for each of seven data backgrounds. With D the background and ``~D``
its inverse, the elements are:

=======  ===========  ============  =========================
element  order        operations    operations an address
=======  ===========  ============  =========================
0        up           write D       1
1        up           read D,       2
                      write ~D
2        up           read ~D,      2
                      write D
3        down         read D,       2
                      write ~D
4        down         read ~D,      2
                      write D
5        up           read D        1
=======  ===========  ============  =========================

Background 0 is all zeros. Background b from 1 to 6 sets bit j of the word to bit b-1 of j (``0xA``,
``0xC``, ``0xF0``, ``0xFF00``, 16 ones after 16 zeros, 32 after 32). Any two lanes of a word differ
in at least one background and agree in background 0, and each background runs in both polarities,
so every pair of lanes sees all four value pairs, which is what state coupling inside a word needs.
A 32-bit macro takes the low half of each background, where background 6 repeats background 0.

March C- finds stuck-at, transition, address-decoder faults and coupling faults between words
(state, idempotent and inversion). The own fault check runs the controller and one group on a memory
model with injected faults of every such class on each macro shape (Verification).

Range and run length
~~~~~~~~~~~~~~~~~~~~

Software sets a first and a last address (10 bits each). The up order counts from the first address
to the last, the down order back, both modulo 1,024, so the range holds
N = ((LAST - FIRST) mod 1024) + 1 addresses. A 512-word macro skips every address with bit 9 set,
so its operations fall on the in-range addresses below 512. Each background takes 10 N operation
cycles, and the run takes exactly::

    cycles = 70 N + 9

core cycles, from the cycle in which the controller raises its enable to the one in which it sets
``DONE``, both counted, for any selection. The nine cycles are two before the first operation
(``BIST_EN`` reaches the pins a cycle after the controller's register, and the datasheet wants an
idle macro cycle after it changes), five after the last (the read reaches its fail flag five cycles
after it leaves the controller, and ``BIST_EN`` falls two cycles before the end), the first cycle
and the last. The count does not depend on the selection, so a stuck address bit, a skipped
element or a background lost in the controller changes the cycle count that ``MBIST_CYCLES``
reports, while a dead compare lane, flag or comparison shows in the diagnostic below.

Diagnostic
~~~~~~~~~~

A diagnostic inverts one chosen bit of the expected word at one chosen address, element and
background of one chosen macro. The controller matches the address, element, background and the
element's read operation, and passes the match down with the operation. The group decodes the macro
and the bit from its own copy of the configuration and inverts that lane of its expected word, so exactly one
compare of exactly one macro fails and raises that macro's flag alone, while the run length stays
the same. A diagnostic at element 0, at an address beyond a 512-word macro, or at a bit beyond a
32-bit word changes nothing.

Diagnostic copy
~~~~~~~~~~~~~~~

The diagnostic's macro and bit are written in the register file, in the south band, and the compare
that uses them sits at the macros' pin edges, up to about 2 mm of route away. Each group therefore
keeps a copy beside its compare: one match bit a macro (``MBIST_DIAG.MACRO`` equal to the macro's
number) and the six bits of ``MBIST_DIAG.BIT``. The copy loads with ``clear``, the accepted
``START``, and holds until the next one. The lane decode, the inversion, the compare and the OR tree
read only the copy, so the path from the register file ends at the copy and carries no logic but the
macro's 4-bit match.

The register file ignores a write to ``MBIST_DIAG`` from the start until the run has ended
(``BUSY``), and a write before the start has completed by the cycle of ``clear``. Every compare of a
run therefore uses the configuration that was written before its ``START``, as it did when the
groups read the register file. No timing exception is needed.

Clock gates of the test
~~~~~~~~~~~~~~~~~~~~~~~

The test's registers change only while a run is started or on, so they are clocked through
functional clock gates (Functional clock gates) that stop them in every other cycle, with the same
rules as the other functional gates: a ``clock_gate`` wrapper in the unit, an enable computed from
that unit's own clock domain, the unit's reset in the enable, ``scan_en`` as test enable, and every
register's own load condition kept behind the gate.

==================  ===================  ================================================================
gate                unit                 enable
==================  ===================  ================================================================
``u_gate_mbist``    ``mbist_ctl``        reset, ``clear``, ``window``, or the state not ``IDLE``
``u_gate_mbist``    ``mbist_group``,     reset, ``clear``, the controller's ``op_enable``, or the group's
                    seven instances      own registered enable at the pins
==================  ===================  ================================================================

In the controller every register holds in ``IDLE`` unless ``window`` or ``clear`` is high. The
address counter therefore loads ``FIRST`` in ``ENTER`` and ``LEAVE`` only, and the wait counter
returns to zero with ``finish``, so that no register of the controller follows the configuration
while no run is on. ``DONE`` and ``MBIST_CYCLES`` hold their last values between runs, as before.

``op_enable`` is the controller's enable: it rises at the edge that enters ``ENTER``, the first
cycle of the run, and the group's pin register takes it one edge later as the macros' ``BIST_EN``.
With L the last cycle of ``MARCH`` and edges counted from the end of L:

====  ===============================================  =================================================
edge  controller                                       group
====  ===============================================  =================================================
0     last operation into the operation register       
1                                                      last operation into the pin register
2                                                      macro read
3                                                      macro output register loaded
4     ``op_enable`` falls                              last compare into the slice registers
5                                                      flag set, ``BIST_EN`` falls, last edge that the
                                                       gate passes
6     ``finish``, state ``IDLE``, ``DONE`` rises        gate closed
====  ===============================================  =================================================

A group's gate opens in the cycle in which ``op_enable`` rises, so the edge that loads it into the
pin register passes, and it passes every edge to edge 5, at which the pin register and the read
pipeline have all returned to idle. ``clear`` opens the gate for its own edge, which clears the flags
and loads the diagnostic copy, even when the run itself waits for the window: between that edge and
the rise of ``op_enable`` the group's clock is stopped. A reset opens every gate, so that an
asynchronous reset that is asserted at the start of a simulation is applied at the first edge.
Between runs the gated registers hold their values: the reset values until the first run, then the
idle operation, the flags and the copy.

In shift every gate is open through ``scan_en``. In capture each gate takes its functional enable,
which is computed from scanned flops and pins, so the capture of every gated flop is set by the
loaded pattern.

BIST port controls between runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty charges a macro port's clock edge with ``MEN`` low whenever its ``WEN`` or ``REN``
is high, about 0.5 pJ an edge, 50 uW a port at 100.2 MHz, and this holds for a ``BIST_CLK`` pin with
its BIST controls as it does for ``CLK``. The BIST controls therefore rest low between runs. A group
drives ``BIST_WEN`` and ``BIST_REN`` only while its pin register's enable is high, and the staging
wrapper drives ``A_BIST_WEN`` and ``B_BIST_REN`` from the macro's ``BIST_EN`` instead of a constant
high. Within a run the pins carry exactly what they carried before. The controls change only in
cycles in which ``BIST_MEN`` is low and has been low for a cycle, so no setup or hold arc of the
macro is met when they do. Each ``BIST_CLK`` stays on the net of its port's ``CLK`` (staging port
A's on port B's), which now costs no macro power between runs.

Sequence step, power and time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start is a core reset request with the test added (``req_bist``). ``u_rstseq`` runs the core reset
sequence to the step in which the link domain is held, the counts are cleared and the datapath is
cleared. In that step it opens the test window, and it releases the link domain only after the
controller reports the end. The window needs ``lnk_clk`` running, as every register reset does.
The register file ignores coefficient writes and fetches while a run is pending or on, since the held
request would wait for the whole run and the next frame would overwrite it. As a guard, the
coefficient grant of ``zs_pipe`` and its enable wait while the test may own the macro.

Every selected macro runs at once. At 110.22 MHz the kit's typical figures (118 uW/MHz for a bank,
47.6 for the other macros, one port active a cycle) give about 52 mW for the banks and 26 mW for the
others, about 78 mW of macro power, two thirds of it in the east bank column. The sustained
workload's 40.6 mW includes about 18.8 mW of pad power on the IO supplies, so its core rail carries
about 22 mW and drops 0.205% (run rel21). The test puts at least 83 mW on the core rail, about four
times as much, and static drop scales with current, so it is planned at about 0.8%, inside the 1.6%
limit. ``SELECT`` can still run the macros in groups. The drop is checked as a workload of its own
(Power grid).

A full range of 1,024 addresses takes 71,689 cycles, 0.72 ms at 100.2 MHz and 0.65 ms at 110.22
MHz, plus the reset sequence around it (about 0.6 us).

Placement and scan
~~~~~~~~~~~~~~~~~~

The floorplan script places the cells of each compare group at its macros' pin edges by query of
the group's instance path, since its register drives that edge and reads the output registers
there: the staging groups in the receiver bands, the bank groups at the mouths of the two bank
channels, the coefficient group south of ``u_coef``. The groups' middle falls on ``u_coef``, so the
controller sits at that height on the macro's west side, whose corridor global route leaves half
used, with the register file's south band and every group within one cycle's reach. Global routing
must leave no edge over capacity, so the gap between the two bank pairs holds no cells: a cell
there could reach the core only through the gap's two ends, under the banks' blockage of Metal1 to
Metal4, and ``u_coef`` stands 30 um west of the centre's middle so that the corridor between it and
the bank column is one staging gap wider than the one on the staging side. Every new flop is a scan flop in the chains of
its clock root, and the chains stay 16 within 5%.

Clocks, modes and resets
------------------------

===================  ===================================  ======================================  ==================
SDC clock            source                               period                                  modes
===================  ===================================  ======================================  ==================
``clk_core``         port ``clk_core``                    9.98 ns (100.2 MHz) or 9.072 ns         func
                                                          (110.22 MHz), by speed grade
``clk_link``         port ``lnk_clk``                     12.475 ns (80.16 MHz), asynchronous     func
``clk_spi``          port ``spi_sclk``                    100 ns (10 MHz), asynchronous           func
``clk_out``          generated on port ``out_clk``,       19.96 ns or 18.144 ns                   func
                     clk_core divided by 2
``clk_test``         port ``clk_core``                    10 ns (100 MHz)                         shift, capture
``clk_shift0..3``    port ``clk_core``, each stopped at   40 ns (25 MHz), rising edges            shift
                     the other groups' gates              10 ns apart
===================  ===================================  ======================================  ==================

The modes are ``func`` (``test_mode`` low), ``shift`` (``test_mode`` and ``scan_en`` high) and
``capture`` (``test_mode`` high, ``scan_en`` low).

Test clocks and scan groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In test mode the clock muxes ``u_mux_link`` and ``u_mux_spi`` at the link and SPI roots select the
clock on ``clk_core``, so every flop runs on the tester's clock. The flops are split into four scan
groups of equal count, each a compact band of the placed core (group 0 along the south, group 3
along the north). Each root feeds one ``clock_gate`` per group (``u_gate_core0..3``,
``u_gate_link0..3``, ``u_gate_spi0..3``), and a group's flops hang below their root's gate for
that group. In func and capture every group gate is open. In shift the tester drives a Gray-coded
phase on ``lnk_d[3]`` and ``lnk_d[1]``, and the gate of group g passes the rising edge that ends the
test-clock cycle whose phase is g. Each group then shifts at 25 MHz, and the groups' edges are
10 ns apart, which spreads the shift current over the test period. The phase comes from pins so that
no flop is left out of the chains. The twelve group gates are ``sg13g2_slgcp_1`` cells with the
test enable tied low, since outside shift their enables are already high.

Functional clock gates
~~~~~~~~~~~~~~~~~~~~~~

From release 1.2, register banks that hold on most cycles are clocked through functional clock
gates, so that their flops and the clock tree below them see no edge while they hold. Each gate is a
``clock_gate`` wrapper around ``sg13g2_slgcp_1`` in the unit that owns the registers. Its enable is
computed in the unit's own clock domain from that domain's registers, so no enable crosses a clock
domain, and no held SPI word reaches one. Its test enable is ``scan_en``, so every functional gate
is open in shift and takes its functional enable in func and capture. ``scan_en`` must be low in
func, as it was in 1.1, since it also selects every flop's scan input.

A gate's enable is the OR of every condition under which one of its registers loads, the
``clear`` branches included, and each register keeps its own load condition behind the gate. A
gated register therefore holds exactly the value that it held in release 1.1 in every cycle. Where
the enable is exactly the load condition (the descriptor entries, the link words and the packer's
event context), the registers have no load enable of their own, which saves about 1,600 enable
gates. Each
enable also includes the unit's reset where the registers have one. A simulation that starts with
the reset already low sees no reset edge and applies an asynchronous reset only at a clock edge, so
the gate stays open while the reset is asserted, and the first edge after the release is passed
too, at which every register keeps its load condition. Five banks loaded on every cycle in 1.1
(the staging and bank output registers, the event buffer's read register and the sequencer's two
shift registers) are gated with the cycles in which their value is used, as the paragraph below the
table shows for each. The out_clk divider, the framer's phase and the output port registers stay on
the group gates alone, ungated in func.

Event cycle k below is the cycle in which bit k of the sequencer's ``event_cycle`` register is set,
which is cycle k + 1 of the event cycle table: the first staging read is in event cycle 0 and
``ev_start`` in event cycle 10.

.. list-table::
   :header-rows: 1
   :widths: 16 12 34 8 30

   * - gate
     - unit
     - registers
     - flops a gate
     - enable
   * - ``u_gate_desc``
     - ``evbuf``
     - one descriptor entry each, 48 gates
     - 22
     - ``done`` with ``desc_write`` at the entry
   * - ``u_gate_bank``
     - ``evbuf``
     - ``bank_q`` of one bank, 4 gates
     - 64
     - ``read_issued`` with ``issued_bank`` at the bank, the registered copy of that bank's read
       strobe at the macro
   * - ``u_gate_read``
     - ``evbuf``
     - ``rd_data``
     - 64
     - ``read_loaded``, the cycle before ``rd_valid``
   * - ``u_gate_status``
     - ``event_seq``
     - ``ev_time``, ``ev_number``, ``ev_link_status``, ``received``
     - 100
     - event cycles 0, 2 and 3
   * - ``u_gate_cm``
     - ``event_seq``
     - ``cm_shift``
     - 160
     - event cycles 4 to 7
   * - ``u_gate_header``
     - ``event_seq``
     - ``header_shift``
     - 256
     - event cycles 1 to 9
   * - ``u_gate_context``
     - ``packer``
     - ``link_header``, ``link_status``, ``event_number``, ``event_time``
     - 302
     - ``ev_start`` while no event is open
   * - ``u_gate_start``
     - ``packer``
     - ``start_number``
     - 12
     - ``ev_start``
   * - ``u_gate_rd``
     - ``stage_ctl``
     - ``rd_data``, 4 gates
     - 32
     - ``rd_pending``, a new flop that holds the read strobe of the cycle before and is reset with
       the core read side (``core_rst_n``), or that reset
   * - ``u_gate_word``
     - ``link_rx``
     - ``word``, 8 gates
     - 32
     - ``header_start``, ``packet_word`` or the link reset
   * - ``u_gate_slots``
     - ``link_rx``
     - ``slot_status``, 8 gates
     - 18
     - a slot decision, a packet end while receiving, or the link reset
   * - ``u_gate_numbers``
     - ``trig_ctl``
     - ``slot_numbers``, ``accept_slot``
     - 75
     - ``taken`` or the link reset
   * - ``u_gate_config``
     - ``regfile``
     - configuration (``CTRL``, ``LINK_TIMEOUT``, ``TRUNC_ON``, ``TRUNC_OFF``, ``DESC_MIN``),
       coefficient address, request and data, fetched coefficient, SPI answer
     - 172
     - an SPI request seen (``access``, which covers every write), a fetch issued, ``coef_done``
       or the reset
   * - ``u_gate_counts``
     - ``regfile``
     - ``EVENTS``, ``DROPPED``, ``TRUNCATED``, ``TRIG_REFUSED``
     - 128
     - ``access`` (which covers ``stats_clear``), a stored, dropped or truncated event, a refused
       trigger seen, or the reset
   * - ``u_gate_errors``
     - ``regfile``
     - every ``LINK_ERRORS`` field
     - 192
     - ``access``, a discard or alignment loss seen, a bad slot, or the reset
   * - ``u_gate_fetch``
     - ``framer``
     - ``next_word``, ``event_number``, ``event_length``, ``fetch_left``, ``rd_addr``
     - 104
     - ``desc_pop``, ``rd_valid`` or ``trailer_go``
   * - ``u_gate_send``
     - ``framer``
     - ``send_word``, ``send_frame``, ``send_part``
     - 67
     - an output slot (``out_phase`` low), ``clear`` or the reset

The request registers of the register resets, the coefficient handshake flags, the synchronizers
and the toggle-edge registers stay ungated, as do the pipelines that load on most cycles of an
event. The framer's fetch registers have no clear branch in 1.1: after a datapath clear they are
next loaded by ``desc_pop`` before any read, so their enable needs none.

The five banks that 1.1 loaded on every cycle are gated as follows. A macro's output changes only
at a read (the kit's model loads ``DOUT`` only when ``MEN`` and ``REN`` are high, and a write with
``REN`` low leaves it), so the staging output registers (``stage_ctl.rd_data``) and the bank output
registers (``evbuf.bank_q``), which load in the cycle after each read of their macro, hold the value
that 1.1 held in every cycle after the first read. ``evbuf.rd_data`` is used by the framer only
with ``rd_valid``, and loads in the cycle before it. The sequencer's ``cm_shift`` is used only at
``cm_load`` (event cycle 8), four shifts after the first common-mode word, and ``header_shift`` only
at ``ev_start``, two shifts after the first header. A hold that forces ``ev_start`` early comes one
cycle after a cycle in which one of event cycles 2 to 9 was set, and event cycles 1 to 9 cover both
shifts before it, so the packer takes the same headers as in 1.1 in that case too. The testbench
compares every port with the reference in every run, which covers the claims of this paragraph at
the ports.

In the layout each functional gate moves with its flops into one scan group: the scan stitching
treats a gate and its flops as one item, hangs the gate below its group's gate on its own root, and
places a whole item in one group, so no gate needs a clone. The largest item is the packer's
event context, 302 flops. Bands are first filled south to north
in item order, and then gates or single flops along each boundary move to the neighbouring band
until every band holds its share within 4 flops. About 2,200 flops are ungated, which leaves enough
small items at every boundary.

The clock-gating checks of the timer cover each gate's enable at every mode and corner. The
project's skew figure counts registers and macros only, as in 1.1, so a gate's clock pin, which sits
ahead of its flops, is not part of it.

From release 1.3, ``make check-gates`` proves every changed unit equal to its release 1.1 RTL
(commit a4e03d7, read from the history) with each functional gate read as the load enable of its
flops, so that a gate whose enable misses a load condition fails the proof. The units' netlists
of both releases are compared register by register with the resets held inactive, 1.2's netlist
is compared with 1.1's RTL from reset, and each netlist with its own RTL. In release 2.1 that proved
73 of the 84 gates register by register. The five banks gated with the cycles of their use
(``cm_shift``, ``header_shift``, ``bank_q``, the event buffer's ``rd_data`` and the staging
``rd_data``, 11 gates) and ``rd_pending`` differed from 1.1 register by register by design, were
left out of the proof as free inputs of both designs, and were covered at the ports by the
testbench alone (``runs/gates-equiv-01.rst``). From release 3.0 the reference is 1.1's RTL with the
1.4 flags and the memory self-test applied (``tests/gates/mbist_3.0.patch``), in which ``bank_q`` and
the staging ``rd_data`` load under an explicit enable that includes the test's capture. Their
eight gates are then proved register by register too, 81 of the 84, and ``cm_shift``,
``header_shift`` and the event buffer's ``rd_data`` stay cut. From release 3.1 the reference also takes the repairs of 3.1
(``tests/gates/fixes_3.1.patch``), which add no gate. A case without the capture term fails
at those two registers alone. The self-test's eight gates (Clock gates of the test) are proved
against their own RTL without the gates. The controller's gate is proved at every register but its
operation register, and each group's gate at its pin enable and the diagnostic copy. The operation
register and the other group registers load only while their gate is open and follow the
controller's held outputs between runs, so they are cut, each with its reason in
``tests/gates/cuts.tsv``, and are covered by the fault check, the testbench and the groups' assertion
that every compare falls on an edge the gate passes. That proves 81 of the 92 gates whole. A case
without ``window`` and ``op_enable`` in the enables fails at the controller's count and at each
group's pin enable. The reset terms of the enables matter only to a simulation that starts in reset
and are covered by the testbench and the four-state check.

Scan chains
~~~~~~~~~~~

There are 16 chains, four in each group, balanced to within 5%. Chain c enters on ``lnk_d[2c]``
and leaves on ``out_d[c]``, and chains 4g to 4g+3 form group g. The scan-in passes an AND with
``scan_en`` (``scan_in_gate_<c>``, placed at the chain's first flop) before it reaches the first
scan input. Outside shift the first scan input then sees a constant, so the link pin that the
chain shares reaches no core-clock register in func or capture, and in shift the gate's delay
serves the first flop's hold. A chain stays inside its group and
ends on the ``out_d[c]`` output register, a core-domain flop in the east band beside its pad, so the
scan-out path is a register and a pad. Where a chain passes from one root's subtree to another's,
it goes through a lockup latch (``sg13g2_dllrq_1``). No chain ends on the first stage of a
synchronizer.

Test-mode offset between roots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link mux sits at the north-west corner, where ``lnk_clk`` enters, about 3 mm of route from the
``clk_core`` pad at the centre of the south edge, so in test mode the link subtree would be clocked
about 0.8 ns after the core subtree if it were built apart. The clock tree is built instead from
``clk_core`` through the link and SPI muxes as one tree, which balances the link and SPI subtrees
against the core subtree in shift and capture. On layout B12 every ``lnk_d`` and ``out_d`` port
register lies within 0.093 ns of its clock's mean arrival in func, shift and capture
(``runs/backend_clock_tree.rst``), so no register is listed under ``[[timing.offset]]``. Hold
between the roots in capture is repaired like any other hold path and counts in the 8% budget, and
the lockup latches absorb what is left in shift.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through two-stage synchronizers in the core,
link and SPI domains. The SPI domain's synchronizer needs two ``spi_sclk`` edges after ``rst_n``
rises, so the request registers of the first frame served leave reset by its bit 2, well before
they load at bit 7.

The SPI frame logic (bit count, shift register and ``spi_miso`` enable) is reset asynchronously
while ``spi_cs_n`` is high, and after ``rst_n`` also until ``spi_cs_n`` has been high if a frame was
open during the reset. For that, ``u_clk_rst`` sets ``frame_blocked`` on a core edge that sees
``rst_n`` and ``spi_cs_n`` both low, and clears it asynchronously while ``spi_cs_n`` is high. The
flag changes only while the frame reset is asserted anyway, so only a falling ``spi_cs_n`` or the
rise of ``rst_n`` before any core edge has seen the frame releases the frame logic. The master's
50 ns input budget puts the first rising ``spi_sclk`` edge at least 50 ns after ``spi_cs_n`` falls,
so a frame that opens within the last core cycle before ``rst_n`` rises is either ignored or taken
whole, never in part. The request toggle and the held words that cross into the core stay outside
the frame reset, so raising ``spi_cs_n`` never makes a second write.

``CTRL.LINK_RST`` and ``CTRL.CORE_RST`` start the sequence in ``u_rstseq``. The core first disarms
the link side and waits until it sees it disarmed. It then holds the sequencer and the staging read
side, which closes the event in progress as aborted, and resets the link domain, which clears the
trigger number and every link-side slot count together. When it sees the link domain in reset, the
core clears its own side of the counts. Once every count and synchronizer stage reads zero and the
link domain has been held for 32 core cycles, the link domain is released and then the core read
side. The link side ignores ``lnk_frame`` until it is armed by a synchronized ready from the
released core. The same arming follows ``rst_n``, so the sequencer has recorded every trigger the
link side accepts. In test mode every reset, the two register bits and the frame reset included,
comes from ``rst_n`` alone.

``CTRL.CNT_CLR`` (from release 1.1) is not a reset and starts no sequence. The register file
decodes it as ``stats_clear`` in the cycle of the write, and the counters and the packer's
``cycles_max`` take it ahead of their counts at the end of that cycle. It acts in every mode.

Each step that crosses between clocks takes at most three cycles of the receiving clock (two
synchronizer stages and the register behind them).

=============================================  ====================================
step of the register-bit reset                 time, at most
=============================================  ====================================
SPI write reaches the core                     3 core cycles
request taken, ready withdrawn                 2 core cycles
disarm seen, read side and link domain held    3 link + 3 core cycles
link domain held, counts cleared               32 core cycles
link released, then core read side             3 link + 3 core cycles
link side armed, seen by the core              3 link + 3 core cycles
total                                          9 link + 46 core cycles, 572 ns
=============================================  ====================================

``STATUS.RESET_BUSY`` covers this sequence, so the register resets need no minimum length from the
user. ``rst_n`` must be low for at least the time the interface gives (1 us) with ``clk_core`` and
``lnk_clk`` running. While it is low, every flop with a reset is cleared at once, through the
synchronizers where a domain has them, and the register-bit sequence does not run. The clocked part
comes after ``rst_n`` rises: the synchronizers release both domains, ``u_rstseq`` sees the link
domain out of reset and the link side arms, at most 6 link and 6 core cycles or 135 ns, well inside
the 64 link cycles that the interface allows for arming. The frame reset has no minimum, because the
frame logic is reset asynchronously.

Output clock
~~~~~~~~~~~~

The ``out_clk`` divider is a core-domain register in ``u_clk_rst`` placed in the east band beside
the ``out_clk`` pad. It drives the pad alone through a cell of its own (``u_out_clk_buf``, one
``sg13g2_buf_4``), which synthesis and the layout keep so that buffer removal cannot merge it into
the divider's net. A copy of the divider gives the framer its phase. The ``out_d``, ``out_frame``
and ``out_busy`` registers sit beside their pads in the same band and load only on the core edge at
which the divider falls. Every output therefore changes half an ``out_clk`` period before the rising
edge at which the board samples it, and leaves the chip on a path matched to the clock.

Ports and pad ring
------------------

The ports are listed in the interface. There are 61 signal pads and 16 supply pads (5 VDD, 5 VSS,
3 IOVDD, 3 IOVSS): 22 on the west, 18 on the north, 23 on the east and 14 on the south. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA`` and ``spi_miso`` ``sg13g2_IOPadTriOut16mA``. The
order below runs from south to north on the west and east sides and from west to east on the north
and south sides.

=====  =============================================================================================
side   pads in order
=====  =============================================================================================
west   ``lnk_d[0]`` to ``lnk_d[7]``, vdd_0, vss_0, ``lnk_d[8]`` to ``lnk_d[11]``, iovdd_0, iovss_0,
       ``lnk_d[12]`` to ``lnk_d[15]``, ``lnk_frame``, ``lnk_clk``
north  ``lnk_d[16]`` to ``lnk_d[23]``, vdd_1, vss_1, ``lnk_d[24]`` to ``lnk_d[31]``
east   ``out_d[0]`` to ``out_d[7]``, ``out_frame``, vdd_2, iovdd_1, ``out_clk``, iovss_1, vss_2,
       ``out_busy``, ``out_d[8]`` to ``out_d[15]``
south  vdd_3, vss_3, ``test_mode``, ``scan_en``, ``rst_n``, iovdd_2, ``clk_core``, iovss_2,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, vdd_4, vss_4
=====  =============================================================================================

Links 0 to 3 are on the west with the link clock and strobe at the north-west end, and links 4 to 7
on the north. ``out_clk`` is at the middle of the east side, between the IO supply pair, and
``clk_core`` at the middle of the south side. Scan group g enters on link pads of links 2g and
2g+1 and leaves on ``out_d[4g]`` to ``out_d[4g+3]``, so the groups lie as bands from the south-west
(group 0) to the north-east (group 3). Pad instances are named ``u_pad_<port>`` and
``u_pad_<port>_<bit>``, supply pads ``u_pad_vdd_0`` and so on.

The board load is 5 pF on each output, above the output pads' Liberty limit of 2.1 pF but inside
their tables, so each output pad pin is listed under ``[[timing.macro_pin]]``. The board driver is
taken as ``sg13g2_buf_8``.

Floorplan
---------

Size
~~~~

The core is square and sized so that standard cells and macros fill 56% of it on the placed design
after scan insertion, before the clock tree and repair. Fill, decap and taps are excluded.

================================  ==============================================  ===============
item                              derivation                                      figure
================================  ==============================================  ===============
staging macros                    4 x 685.49 x 219.77 um                          0.603 mm2
coefficient macro                 416.64 x 191.34 um                              0.080 mm2
banks                             4 x 784.48 x 336.46 um                          1.056 mm2
macros                                                                            1.738 mm2
scan flops                        6,000 x 69 um2 (``sg13g2_sdfrbp_1`` is 68.9)    0.414 mm2
other cells                       25,000 x 11 um2                                 0.275 mm2
standard cells                                                                    0.689 mm2
core                              (1.738 + 0.689) / 0.56                          4.33 mm2
core side                                                                         2,082 um
core ring space                   ring and clearance                              40 um a side
pad ring                          pad cells                                       180 um a side
bond pads and seal ring           70 um bond pad outside the pad cell, seal ring  140 um a side
                                  37 um with its edge box, clearance
die side                          2,082 + 2 x 360, on the site grid               about 2.81 mm
pad room a side                   core side + 2 x 40 between the corner cells     2,162 um
pads a side, at most              2,162 / 80 um                                   27
busiest side                      east, 23 pads, 1,840 um                         85%
================================  ==============================================  ===============

The east side stays within its pad room as long as the core side is above 1,760 um. The clock
tree and repair add 15 to 20% to the cell area, so the routed core will read about 59%, which is
reported beside the 56%.

The outline of releases 1.0 and 1.1 was fixed at RTL freeze from the measured area of the placed
design, with the flow at commit 51b27c6. The core is square at 2,037.6 um and the die at 2,763.36
um, which is 7,636,159 um2 of die area, held as a ceiling on ``die_area_um2`` in the locked limits.
Release 1.2 derives its outline in the same way at its own RTL freeze: 5,672 flops and 524,632 um2
of cells after scan insertion give a square core of 2,026.08 um and a die of 2,751.84 um, 7,572,624
um2, inside the ceiling. A first layout of the gated RTL that kept every register's own load enable
had 557,759 um2 of cells and a die of 2,767.20 um, over the ceiling, and the enables that equal
their gate's were then taken out (``runs/gating-01.rst``). The routed figures are those
of release 1.0 (layout R1, run rc3, ``runs/release-1.0.rst``), whose cell area is 622,782 um2, the
same as layout C1's.

================================  ============  ==============  ==============  ==============================
figure                            plan          1.0 measured    1.2 measured    run
================================  ============  ==============  ==============  ==============================
flops after scan insertion        6,000         5,668           5,672           rc3, 1.2 release run
standard-cell area, placed        0.689 mm2     0.590 mm2       0.568 mm2       place-04, 1.2 release run
utilization, placed               56%           56.13%          56.19%          rc3, 1.2 release run
core side                         2,082 um      2,037.6 um      2,026.08 um     place-03, 1.2 release run
die side                          2.81 mm       2.763 mm        2.752 mm        place-03, 1.2 release run
utilization, routed               about 59%     56.87%          57.23%          rc3, 1.2 release run
hold-buffer share                 under 8%      2.41%           4.20%           rc3, 1.2 release run
================================  ============  ==============  ==============  ==============================

Release 3.0 adds the memory self-test and is frozen at the RTL of commit 52cfe8a (RTL freeze of
release 3.0). From here an RTL change needs a reason from a report, a review or a failing test. The
RTL then changed for three such reasons: the diagnostic copy and the test's clock gates for the
fail-flag path and the idle power of ``runs/mbist-01.rst``, the BIST controls at rest for the macros'
idle charge in the Liberty, and the compare slices for the fail-flag path of layout c1
(``runs/mbist-02.rst``). None of them moved the outline. Release 3.1 changes the RTL of 3.0 for
three faults shown at the ports and in its structure: the ``LINK_TIMEOUT`` crossing, the SPI frame
reset after ``rst_n`` and the end of truncation (Resets, Staging, Admission and truncation, and
``runs/release-3.1.rst``). It keeps the outline of 3.0 and is laid out anew.
With 6,016 flops and 579,875 um2 of cells after scan insertion, a placement in the 536-row core of
release 1.2 filled 58.14%, outside the band of one point around 56%, so the outline follows the rule
again: 546 rows, a core of 2,064.00 by 2,063.88 um that the placed design fills at 56.09%, and a die
of 2,789.76 um, 7,782,761 um2 (layout mbist-a, ``runs/mbist-01.rst``), which the locked limits take
as their die goal.
The pad order and sides are those of release 1.2, and the pads spread over the longer sides.

Macro placement
~~~~~~~~~~~~~~~

The data flow runs from the north-west to the east, and the macros follow it. The placement is a
script that finds each macro by instance name and sets its orientation, halo and position from the
core's dimensions.

* ``u_stage2`` and ``u_stage3`` stand along the north edge, upright with their pins facing south,
  60 um apart. ``u_stage1`` and ``u_stage0`` stand along the west edge below them, turned R90 so
  that their pins face east, also 60 um apart. The link receivers and the staging read registers sit
  in the band along these pin edges, and the link clock enters at the north-west corner between the
  two groups. The 60 um gaps carry link inputs from the pads to the receivers.
* The banks form a column on the east side with a 100 um band between it and the east pads for the
  framer, the output registers and the ``out_clk`` divider. ``u_bank0`` (pins up) and ``u_bank1``
  (pins down) face a 90 um channel, and ``u_bank2`` and ``u_bank3`` likewise, with the pairs back to
  back. The packer and the buffer manager sit west of the column at the channels' mouths.
* ``u_coef`` is placed at mid-height in the centre, upright with its pins facing the
  zero-suppression pipeline to its south. The sequencer and the common mode share the centre.
* SPI, registers and the clock, reset and test control sit along the south edge, near
  ``clk_core``.

Every macro has a 20 um halo. A 25 um soft blockage in front of every pin edge leaves room for the
routes to the pins, because the macros block Metal1 to Metal4 and congestion builds at their pin
edges.

Spare cells
~~~~~~~~~~~

From release 1.3 the standard-cell area carries spare cells, so that a late fix can be made by a
change of the metal and via layers alone. A fix is planned at about 50 gates and 8 flops anywhere
in the standard-cell area. The spares stand in clusters, and one cluster holds the mix below, which
covers the logic of a typical control fix: inversion, two-input decoding, an AND-OR or OR-AND term
of a next-state equation, a compare bit, a select and a buffered long wire.

=====================  ======================================  ======  =============
cell                   use                                     count   area (um2)
=====================  ======================================  ======  =============
``sg13g2_nand2_1``     NAND                                    2       14.52
``sg13g2_nand3_1``     three-input NAND                        1       9.07
``sg13g2_nor2_1``      NOR                                     2       14.52
``sg13g2_a21oi_1``     AND-OR, inverted                        1       9.07
``sg13g2_o21ai_1``     OR-AND, inverted                        1       9.07
``sg13g2_inv_1``       inverter                                2       10.89
``sg13g2_buf_2``       buffer                                  1       9.07
``sg13g2_buf_4``       buffer for a long or loaded net         1       14.52
``sg13g2_xor2_1``      XOR                                     1       14.52
``sg13g2_mux2_1``      2-input mux                             1       18.14
``sg13g2_sdfrbp_1``    scan flop with reset                    1       68.95
``sg13g2_sdfrbpq_1``   scan flop without inverted output       1       63.50
``sg13g2_slgcp_1``     clock gate with test enable             1       30.84
``sg13g2_tielo``       ties the unused inputs low              4       29.03
``sg13g2_tiehi``       ties the flops' resets high             1       7.26
cluster                13 gates, 2 flops, a clock gate, ties   21      322.96
=====================  ======================================  ======  =============

Four clusters give 52 gates and 8 flops, which is one fix. The clusters lie on a square grid of
250 um pitch over the standard-cell area, with its first point 125 um inside the core's south-west
corner. Inside the area a point then lies in a grid square whose four corners hold clusters, at
most 354 um away in a straight line and 500 um along the routes. The register file, the sequencer,
the packer, the framer and the link receivers hold the logic most likely to change, so each grid
square in which they hold at least 75% of 500 or more placed cells gets one more cluster at its
centre. A grid point that falls on a macro, its halo, a pin-edge blockage or a channel between
macros narrower than 100 um moves to the nearest free rows within 375 um in each axis, so that no
point is lost and the narrow bands along the macros (the framer's 100 um band among them) keep
their clusters. The count follows from the placed design and is at most 90. Near the core's edges
and the macros a point has fewer than four clusters within 354 um: in the 1.3 layout 90% of the
standard-cell area has four clusters within 350 um, and every point has four within 531 um
(``runs/spares-04.rst``).

A fix through spares pays for the wires to and from its cluster. At the slow corner a
``sg13g2_nand2_1`` that gains 250 um of route to the cluster slows by about 0.35 ns, the spare gate
adds about 0.2 ns and the cluster's ``sg13g2_buf_4`` drives the way back in about 0.27 ns, so the
nearest cluster costs about 0.8 ns and the farthest corner of the square about 1.2 ns. A fix on a
path with less slack than that needs a cluster within about 100 um, which the extra clusters in
the named units give in part, or a new layout.

The spares are placed by a flow stage between global placement and scan stitching, so the
stitching puts the spare flops into the chains and the groups like every other flop, and the
equivalence of the flow in CI runs on the netlist after that stage.

The cell inputs are tied through tie cells of at most eight loads, the outputs are left open, and
every spare gate is marked don't-touch, so no repair removes or resizes it. The spare flops are
scan flops in the chains like every other flop. Their data inputs are tied low and their resets
high, and they are clocked through their cluster's clock gate, whose test enable is ``scan_en``,
as for the functional gates, and whose enable is the output of the cluster's first spare flop
(``spare_<cluster>_enable``). A tied enable would be a constant to the timer, which then sees no
clock at the spare flops in func and capture and leaves their scan inputs and those of the flops
after them unconstrained. With the flop's output the gate opens at most once after power-up, or
after a shift that leaves a 1 in that flop, and that one edge loads the 0 that closes it. In func
and capture the spare flops therefore see at most one clock edge, and in shift they shift with
their group. The spare gate's clock input hangs on the
group gate of the root whose flops are most numerous in the cluster's grid square (core, link or
SPI), and the stitching chooses the group by place as for a functional gate. A cluster among the
link receivers is therefore on the link root, its flops lie in a link segment of their chain, and
a fix of a link register uses it without a new lockup latch. In func the spares draw clock power
only at the spare gates' clock pins and on the tree wires and buffers that reach them.

The 1.3 layout has 69 clusters, 64 on grid points and 5 at square centres, 57 on the core root and
12 on the link root. Its 1,449 spare cells take 22,284 um2, which raises the placed utilization by
0.54 points from 1.2's 56.19% to 56.74%, inside the 56 +/- 1% of the floorplan. The 90 clusters of
the cap would take 29,000 um2 and 0.7 points. They are counted apart from the logic: the
logic cells are held against the 31,000 estimate as before, and the spares, their ties and their
area are reported in a line of their own. The integration notes (Metal-only fixes) tell how a fix
uses them.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed by the five VDD and five VSS pads. TopMetal1 straps
run north to south and TopMetal2 straps east to west over the whole core, and via stacks join
TopMetal1 to the Metal1 rails. Over each upright macro, horizontal Metal5 straps cross its Metal4
supply pins and join TopMetal1. The two turned west staging macros have their Metal4 pins running
east to west, parallel to Metal5, so a denser grid of their own drops via stacks from the vertical
TopMetal1 straps straight onto those pins. ``VDDARRAY!`` joins ``VDD``. Signals stay on Metal1 to
Metal5.

Static IR drop must stay within 2% per rail at 1.25 times the power of each workload. Static drop
scales with current, so the limit is held as 1.6% at the workload's own power (19 mV at 1.2 V). The
chip is one flat level, so the whole budget belongs to it. The drop is judged with the pads as the
only sources. Two workloads count: the sustained 200 kHz run with every channel above threshold
(``test=workload``, which also gives the activity for power), and the scan shift simulation with
its staggered groups. From release 3.0 the memory self-test counts as a third workload: the window
of the bench's full MBIST run at 110.22 MHz, with its power at the typical corner, under the same
1.6% limit.

Timing budgets
--------------

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, with 5% on-chip variation,
early and late. Setup and hold are signed off in every mode at slow_1p08V_125C and at
fast_1p32V_m40C. Port budgets count from the clock's edge at its pin, as the board and the tester
see it.

The pad figures are the kit's slow-corner tables: an input pad takes at most 0.8 ns with the
``sg13g2_buf_8`` driver, an output pad about 3.4 ns into 5 pF (1.5 ns at the fast corner), and the
tri-state pad about 3.4 ns from data and 2.9 ns from enable.

=================  ===========================  ==========================  ============================================
mode               ports                        budget                      left for the path through the pad
=================  ===========================  ==========================  ============================================
func               ``lnk_d``, ``lnk_frame``     5.6 ns input, lnk_clk       12.475 - 5.6 - 0.37 = 6.5 ns, of which the
                                                                            pad takes 0.8 ns
func               ``out_d``, ``out_frame``,    8.0 ns output, out_clk      9.98 - 8.0 - 0.60 = 1.38 ns for the data's
                   ``out_busy``                                             lag behind the falling ``out_clk`` at the pins
func               ``spi_mosi``, ``spi_cs_n``,  50 ns input and output,     100 - 50 - 3.0 = 47 ns, of which the pads
                   ``spi_miso``                 spi_sclk                    take up to 3.4 ns
shift and capture  ``lnk_d``, ``lnk_frame``,    2 ns input (20% of 10 ns)   10 - 2 - 0.30 = 7.7 ns to the chain head or
                   ``spi_mosi``, ``spi_cs_n``                               port register, of which the pad takes
                                                                            0.8 ns
shift and capture  ``out_d``, ``out_frame``,    2 ns output (20% of 10 ns)  7.7 ns for the clock tree (about 2 ns),
                   ``out_busy``, ``out_clk``,                               clock to output (0.6 ns), pad (3.5 ns) and
                   ``spi_miso``                                             derate, about 1.4 ns spare
=================  ===========================  ==========================  ============================================

The data's lag behind ``out_clk`` at the pins is the difference of two paths from the core root:
a port register and its 16 mA pad rising into 5 pF, late, against the divider, its buffer and the
``out_clk`` pad, early. At the slow corner with 5% derate that is 1.05 x (0.58 + 3.50) against
0.95 x (0.39 + 0.22 + 3.41) ns, or 0.47 ns. Ten of the 16 data bits reset to one and may leave
through an inverter, which adds about 0.11 ns. The port registers hang on the four group gates of
the core root, one for each scan group, and the divider on one of them, so the skew between them
and 5% of the unshared part of the tree come on top: of the 1.38 ns, about 0.8 ns remains at zero
skew and none is left at the core domain's 0.6 ns. The flow therefore places the divider and the
port registers at their pads and the timer checks the paths as built. At the fast corner about
1.0 ns remains. In release 1.0 the output setup slack in func is +1.04 ns at slow and +1.18 ns at
fast, and in shift and capture it is +0.94 ns at slow on ``spi_miso``, the worst output, against
the 1.4 ns estimated above for ``out_d`` (run rc3, ``runs/release-1.0.rst``, as on layout C1 in
``runs/output-01.rst``).

The edge at which ``out_clk`` rises launches no output, as the framer asserts, so hold is checked
against the rising edge a core period before the launch, which leaves about 9 ns at both corners
(+8.97 ns at slow and +9.33 ns at fast in release 1.0, from the flow's final timing of run rc3),
and the output paths need no hold delay. The exception holds in func
only. In test mode the divider and its copy are scan flops loaded apart, neither test mode defines
``clk_out``, and an assertion in ``u_clk_rst`` holds the copy equal to the divider whenever
``test_mode`` is low. Link inputs with no minimum delay get up to 0.35 ns of hold delay, since a
link port register may be clocked 300 ps after the mean.

Core-domain skew is at most 0.6 ns in functional mode, including the capture-edge skew between the
four group gates of the core root. Layout C1 reads 0.221 ns at the slow corner
(``runs/hold-01.rst``). Hold buffers stay under 8% of the standard-cell area. Every timing
exception in the constraints carries its reason beside it.

Closure
-------

The flow times the layout with the Liberty files that sign-off reads: the platform's copy of the
cells and the kit's pads and SRAMs. From the clock tree on, every repair times the modes func, shift
and capture at the slow, typical and fast corners together, the corners that sign-off judges, and
repairs setup and hold in all nine: after the tree, on global-route parasitics, and for hold again
on the routed wires as the open extractor of sign-off reads them. The routed wires are read once
for each corner with sign-off's capacitance scaling (1.12 at slow, 0.88 at fast). The estimates
before routing are not scaled, so repair there keeps 0.25 ns of setup margin, which is what the
scaling takes from the packer's CRC loop. The test modes matter to hold because the scan-in and
phase pins reach their first flops ahead of the test clock's tree. The ECO stage works on the
routed database. It extracts the repaired route once more, mends only what still misses in any mode
(setup below 0 ns, hold below 0.05 ns) and routes the changed nets again. On the routed layout the
flow's own timer then gives sign-off's setup slack at every endpoint in func at the slow corner
(``runs/speed-02.rst``). The final layout is also timed with the kit's revision 0.1.4 of the cells,
which gives input pins a capacitance range and so reads most paths slower, at 9.072 ns in every mode
and corner (``make flow-kit-timing``). It must show no negative slack, so that neither grade rests
on which revision of the cells is right (``runs/speed-03.rst``).

The floorplan places the kit's 70 um bond pad (``bondpad_70x70``) on each of the 77 pads, in the
band between the pad cell and the seal ring. The finishing stage fills Metal1 to Metal5 over the
core with the router's density fill in narrow strips, since the routed core leaves gaps too small
for the kit's fill squares. The kit's fill generator then fills the rest of the die on the merged
GDS: the metals between the core and the pads, over the SRAMs, the ring and the bond pads, the top
metals, and Activ and GatPoly outside the cells (``runs/fill-01.rst``).

Speed grades
------------

The part is built for two core clocks from the board's synthesizer, both locked to the bunch
crossings: 100.2 MHz, the part of releases 1.0 to 1.4, and 110.22 MHz, 11/4 of the 40.08 MHz
bunch-crossing clock, with ``out_clk`` at 55.11 MHz. Function, registers, pinout and package are
the same, and the output carries 10% more data before the event buffer truncates. The link, SPI,
test and shift clocks, their uncertainties and every port budget are those of the 100.2 MHz part.

The functional constraints read the core period from ``CORE_PERIOD``. Setup uncertainty is 3% of
the period, rounded up to 0.1 ps, for ``clk_core`` and for ``clk_out`` at twice the period. The
crossings between the core and the link and SPI clocks are bounded to one core period and the
assertion of ``rst_n`` to two, so every bound tightens with the clock. The flow builds one layout
with the 110.22 MHz constraints, and that GDS is signed off at 110.22 MHz by
``signoff/espanola_dcc_110.toml`` and at 100.2 MHz by ``signoff/espanola_dcc.toml``.

======================  ============  =============  ===================================================
budget                  100.2 MHz     110.22 MHz     derivation
======================  ============  =============  ===================================================
``clk_core`` period     9.98 ns       9.072 ns
setup uncertainty       0.2994 ns     0.2722 ns      3% of the period
``clk_out`` period      19.96 ns      18.144 ns      twice the core period, uncertainty 0.5988 or 0.5444 ns
output lag at the pins  1.38 ns       0.527 ns       half the ``out_clk`` period, less 8.0 ns and its
                                                     uncertainty
bank read wire          1.5 ns        0.6 ns         period less 1.05 x 7.58 ns of clock to output at the
and skew                                             slow corner, the uncertainty and register setup
crossing bound          9.98 ns       9.072 ns       one core period
======================  ============  =============  ===================================================

Figures of this document that follow from the output rate take these values at 110.22 MHz: 13.8 M
words of 64 bits a second, or 68.9 words an event at 200 kHz; the ratio r of a full event's
170 words to that is 2.47, so the ``DESC_MIN`` bound is 12, 21 and 31 at 16, 32 and 48 entries and 4
for 72-word bodies at 32; and about 33% of full events are stored whole in a sustained run. The
reset sequences, counted in core and link cycles, end sooner, so their times in ns stated for
100.2 MHz are upper bounds at 110.22 MHz. The testbench runs every test at both core periods,
deriving each wait from the core period and the link clock (``tb/README.rst``).

The output registers and the event-buffer banks' read are the classes with least room at
110.22 MHz. Up to release 2.0 the packer's CRC loop was a third. From release 2.1 its update is
a balanced tree, and the loop keeps over 1 ns by either revision of the cells. The estimate of
the output's lag in Timing budgets (0.47 ns, with 0.11 ns more through an inverter) no longer
leaves room at 0.527 ns, so that class rests on the paths as built, with the port registers at
their pads. ``runs/speed-01.rst`` gives the worst path of every class, measured on the layout,
``runs/speed-02.rst`` the same for the release 2.0 layout and ``runs/speed-03.rst`` for release
2.1, by both revisions of the cells.

Sign-off plan
-------------

Sign-off is ``signoff run signoff/espanola_dcc.toml``, which includes the locked
``signoff/espanola_dcc.limits.toml`` (cells, corners, IR drop, routing layers, density, clocks and
port budgets by mode, and the goals ``bench_event_cycles`` and ``die_area_um2``), and adds the
project's own goal of release 1.2 on ``power_mw`` (at most 46.3 mW). The 110.22 MHz grade is
signed off by ``signoff run signoff/espanola_dcc_110.toml`` on the same layout, which includes the
locked ``signoff/espanola_dcc_110.limits.toml`` (the same limits with ``clk_core`` at 9.072 ns and
``clk_out`` at 18.144 ns) and reads ``design_110.json``, so that every bench run, the gate-level
runs, the power of the sustained workload and the IR drop at that power are taken at the 9.072 ns
core period. Both configurations share the layout's part, ``signoff/espanola_dcc.layout.toml``.
The power goal of release 1.2 is held at 100.2 MHz only, and at 110.22 MHz power and drop are held
to the locked limits. Misses stand in ``signoff/pending`` with their figures until they are
closed. The project's own checks cover what
the command does not measure:

===============================  ===============================================================  ==========================
check                            what it runs                                                     limit
===============================  ===============================================================  ==========================
event cycles                     ``test=workload`` prints ``FIGURE event_cycles`` for the worst   at most 330
                                 event it saw
scan shift simulation            random patterns through every chain of the netlist, groups in    every bit out as shifted in
                                 their phases
four-state simulation            a short simulation from reset with unknown initial state, of     no control output unknown
                                 the RTL and of the placed and final netlists with their spare    after reset
                                 cells
utilization                      cells and macros over the core, placed after scan insertion      56% placed, at most 60%
                                 and routed, fill, decap and taps excluded                        routed
skew                             spread of the ``clk_core`` arrival over its register clock pins  0.6 ns
                                 in func at slow and fast, lockup latches excluded
hold share                       hold-buffer area over standard-cell area                         under 8%
chain balance                    flops in each chain                                              within 5%
shift-workload IR drop           the command's grid, power and ir checks once more, with the      1.6% per rail
                                 shift simulation's activity
hand-off views                   ports of the Liberty and LEF against the netlist, the scan       every port and chain, the
                                 shift simulation of the views' netlist by its scan description,  grade's period
                                 and each view SDC read alone with no environment
pinout                           side, order and bond pad of every pad                            77 pads, each bonded
floorplan check                  utilization, keep-outs, pin sides, macro orientation, chains     this document
                                 and routing layers of the placed design, spare clusters' count,
                                 mix, places, roots and flops in the chains (in CI)
gate proof                       each changed unit against release 1.1, every functional gate     every unit equal
                                 read as its registers' load enable (``make check-gates``)
spare list                       the hand-off list of spare cells against the final layout        every spare cell
timing by the kit's cells        the final layout timed with the kit's revision 0.1.4 of the      no negative slack
                                 cells at 9.072 ns, setup at slow and hold at every corner, in
                                 every mode (``make flow-kit-timing``)
packer proof                     the packer's netlist against release 2.0's, register by          every proof equal
                                 register, and each against its RTL (``make check-packer``)
packer comparison                release 2.0's packer beside the chip's in every bench run, at    no output differs
                                 both periods, every output in every core cycle
                                 (``make check-packer-compare``)
timing models                    the model of each grade at the slow, typical and fast corners    each port's arcs within
                                 in a board netlist against the flat design, port by port         50 ps, never optimistic,
                                 (``make check-models``)                                          in every model
slot protocol model              ``make model``, outside CI                                       no error or deadlock
===============================  ===============================================================  ==========================

CI (``make ci``) runs the model's unit tests,
``signoff run --only lock,design,bench,coverage,mutants``, the sustained workload at 16
descriptors, the flow through detailed placement, the equivalence of the netlist with its spare
cells with the RTL, ``signoff run --early`` on the placed DEF, the floorplan check with its spare
targets, and the chain, scan shift and four-state checks of the placed design with their failing
cases. ``make views`` builds
the hand-off views of both grades and runs their checks, the timing models' included.

``make signoff`` rebuilds the chip from a clean checkout to GDS and runs the whole sign-off, then
the grid, power and ir checks at the shift workload's power, then the project's own checks on the
routed design (chains, scan shift and four-state simulation, skew, hold share, routed
utilization and the timing by the kit's cells), the gate proof against release 1.1 and the packer's
proof and comparison against release 2.0, which read those releases from the history and so stay
out of CI. With ``SIGNOFF_BARS=--release`` the whole sign-off applies the release bars, under
which nothing may be open. The design is signed off when one such run gives SIGNOFF PASS and every
own check passes.

Release 1.1 ECO
---------------

Release 1.1 added the statistics clear as a functional ECO on release 1.0's routed database, with
1.0's layout held by a frozen check. The ECO's patches, scripts and configuration stay at the
release's commit, where ``make signoff-eco`` rebuilds and signs it off, and its steps and figures
are in ``runs/eco-1.1.rst`` and ``runs/release-1.1.rst``. From release 1.2 the main line carries
the 1.1 RTL and testbench itself.

Release 1.2
-----------

Release 1.2 keeps the function, ports, registers and ``ID`` of release 1.1 and adds the functional
clock gates. Since the gates change the clock tree, the scan groups and the chains of every gated
flop, it is a new layout of every layer through the main flow, not an ECO, and every layout figure
is measured again. The outline follows 56% utilization at the release's RTL freeze as the flow
derives it (Size), and stays inside the die-area goal of the locked limits. The pad order of each
side, the pinout and the pad ring's supply pads are those of 1.1, and ``DESC_ENTRIES`` stays 48.

The power goal is 46.3 mW on the sustained workload, 15% below release 1.1's 54.5 mW, held as a
goal on ``power_mw`` in the sign-off configuration. ``runs/power-01.rst`` gives the breakdown of
the baseline and the plan, and the release record gives the figures of 1.2.

Release 1.3
-----------

Release 1.3 prepares the layout of release 1.2 for a full-mask tapeout and keeps its function,
ports, registers and ``ID``. It adds the spare cells (Spare cells) and is again a new layout through
the main flow. The outline is no longer derived at each build: the floorplan keeps 1.2's core of
536 rows (2,026.08 um a side) and die of 2,751.84 um, whatever the netlist, and prints the side
that the netlist would give beside it. The pad order of each side, the pinout, the bond pads and
the supply pads are those of 1.2, and the spares only raise the utilization. The functional clock
gates are proved equal to 1.1's load enables register by register, and the kit's extra DRC rules
are run on the release GDS. Every target of 1.2 holds at its 1.2 level, the power goal of 46.3 mW
included.

Release 1.4
-----------

Release 1.4 added the data-loss flags ``STATUS.TRUNC_SEEN`` and ``STATUS.DROP_SEEN`` and set ``ID``
to 0xDCC00003 (interface, Data-loss flags). It was the first metal-only change on release 1.3: every
cell of 1.3, fill and tie cells included, kept its master and place, and the new logic was built from
spare cells joined by new metal and vias (integration notes, Release 1.4). The release's patches,
layout stage and sign-off configuration stay at its commit, where ``make signoff-eco`` rebuilds it,
and its steps and figures are in ``runs/eco-1.4.rst`` and ``runs/release-1.4.rst``. After the
release the main line carries the 1.4 RTL and testbench itself.

In the RTL the two flags are plain registers of the register file on the core clock, with
``rst_n`` of the core domain as their reset and ``CNT_CLR`` as a synchronous clear that wins over a
cause in the same cycle:

==============  ====================================================================
register        next state
==============  ====================================================================
``trunc_seen``  0 in the clear's write cycle, else ``trunc_seen`` or ``truncating``
``drop_seen``   0 in the clear's write cycle, else ``drop_seen`` or ``ev_dropped``
==============  ====================================================================

The read multiplexer places them at ``STATUS`` bits 4 and 5, and ``ID`` bit 0 reads 1. In release
1.4 timing, power, pins and pinout were those of release 1.3 within the figures of the release
record.

