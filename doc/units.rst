Unit interfaces
===============

The core (``dcc_core``) is built from the units below, connected as in ``rtl/dcc_core.sv``. All
signals are active high unless their name ends in ``_n``. Every unit has an asynchronous reset
``rst_n`` from its domain's reset synchronizer. Core units also have a synchronous ``clear`` (or
``hold`` and ``read_clear``) from the register-bit reset sequence, which acts like a reset but keeps
configuration. A cycle number t refers to the core clock unless stated otherwise. From release 1.2
the units with functional clock gates (Functional clock gates, below) also take ``scan_en``, which
``dcc_core`` connects from its own input to ``trig_ctl``, every ``link_rx`` and ``stage_ctl``,
``event_seq``, ``packer``, ``evbuf``, ``framer`` and ``regfile``.
Release 1.3 changes no unit. Its spare cells are added by the layout flow outside the units and
carry no function (Spare cells in the specification), and the link receivers' and register file's
interfaces are those of release 1.2. The cluster nearest a unit's logic is found in the hand-off
list of spare cells.

Link side
---------

``trig_ctl``, ``link_rx`` (eight) and the write side of ``stage_ctl`` (four) run on the link clock
and are reset by ``link_rst_n``.

``trig_ctl`` registers ``lnk_frame`` at the pad, synchronizes ``core_ready`` (``armed`` is the
synchronized value) and, in each cycle in which the registered strobe is high and ``armed`` is set,
pulses ``accept`` if every bit of ``can_accept`` is set, or toggles ``refused_toggle`` if not. In
both cases the trigger number counts. ``can_accept`` of a link must already allow for an ``accept``
of the previous cycle. Every link opens slot k mod 6 for accepted trigger k, so ``trig_ctl`` keeps
the one slot queue for all of them. Entry k mod 6 of ``slot_numbers`` holds the trigger number of
accepted trigger k from the cycle of its ``accept``. Bit k mod 6 of ``slot_expired`` is low from
that cycle until ``LINK_TIMEOUT`` (``timeout_cfg``) link cycles later and high from then on, so a
header word completed while it is high is late.

``link_rx`` registers its nibble at the pad, aligns, matches packets against its open slots by
``slot_numbers`` and ``slot_expired``, and writes the slots. A slot write is held on ``wr_req``,
``wr_addr`` (word within the link's half of the staging macro: ``41 * slot + word``), ``wr_data``
and ``wr_last`` until ``wr_ack``. The packet words go to words 1 to 40 of the slot and the status
word to word 0, last, with ``wr_last`` set. The status word is [31:29] status, [28:23] words
received (0 to 40), [11:0] trigger number. ``occupied`` is the number of slots written and not yet
freed by the core, from ``stage_ctl``. ``aligned`` is a level. ``discard_toggle`` and
``align_loss_toggle`` toggle once for each discarded packet and each loss of alignment.

``stage_ctl`` grants port A of its macro to its even link on even link cycles and to its odd link on
odd link cycles (``wr_ack`` is high in the cycle in which a requested write is taken). It counts
written slots (``wr_last`` writes) for each link and freed slots for the pair, since an event frees
the same slot of both links with one pulse on both bits of ``slot_free``. Each count crosses to the
other clock in Gray code through two ``sync_bit`` stages a bit. In the core domain ``slot_ready`` is
set while the synchronized written count of a link is ahead of the freed count, and ``fill_zero`` is
set while both links' synchronized written counts and the freed count are zero. ``read_clear``
clears the core side. A read issued on ``rd_en`` and ``rd_addr`` in cycle t is presented on
``rd_data`` from the register at the macro output in cycle t + 2. From release 1.2 that register
loads only at the end of cycle t + 1 and then holds until the next read. Because the macro's
output also holds between reads, ``rd_data`` is the same as in release 1.1 from the first read
after reset on.

Event sequencer
---------------

``event_seq`` starts an event when every bit of ``slot_ready`` is set, on the oldest slot of each
link, which is the same slot index on every link. It issues one address a cycle on ``rd_addr`` for
all four staging macros (``rd_en`` selects which of them read):

=========  ======  ===========================================================================
cycles     reads   what
=========  ======  ===========================================================================
0, 1       4, 4    status words (word 0) of the even links, then of the odd links
2, 3       4, 4    first common-mode words (word 2)
4, 5       4, 4    second common-mode words (word 3)
6, 7       4, 4    link header words (word 1)
8 to 303   1       the 37 channel words (words 4 to 40) of link 0, then link 1, to link 7
=========  ======  ===========================================================================

It pulses ``slot_free`` for every link after the last read of the event and can start the next
event in the following cycle. ``ev_time`` is a free-running core-cycle count taken in cycle 0.
``cm_values`` (field A of the two common-mode words of each link), ``cm_usable`` (slot complete, or
short with at least three words) and a ``cm_load`` pulse follow once the last common-mode word is
registered and at least two cycles before the first ``ch_valid``. ``ev_start`` pulses with
``ev_number`` (the trigger number of the slots), ``ev_time``, ``ev_link_status`` and
``ev_link_header`` (zero for a link that is not complete or short) at least one cycle before the
first ``ch_valid``, and ``bad_slot`` marks the links whose slot was late, missing or unaligned.

The channel stream leaves the link-mux register one channel a cycle: ``ch_valid`` for 296
consecutive cycles, with ``ch_link``, ``ch_channel``, ``ch_word`` and ``ch_usable`` (the slot is
complete, or short and the word arrived). ``coef_rd_en`` and ``coef_rd_addr`` (``37 * link +
channel``) are issued two cycles ahead of the matching ``ch_valid``, so that the coefficient register
at the macro output holds that channel's word in the ``ch_valid`` cycle.

``hold`` stops the sequencer. If an event is being issued, ``ev_abort`` pulses once, no further
``ch_valid`` of it follows, and its slots are not freed. ``read_clear`` then clears the sequencer.

Common mode and zero suppression
--------------------------------

``cm_avg`` computes, for each link, the mean of its group (doc/interface.rst) from ``cm_values`` and
``cm_usable`` on ``cm_load``. ``cm_mean`` is valid from the third cycle after ``cm_load`` until two
cycles after the next ``cm_load``.

``zs_pipe`` owns the coefficient macro port. The pipeline read (``coef_rd_en``) has priority. A
request from the registers (``coef_req`` pulse, with ``coef_write``, ``coef_addr`` and
``coef_wdata`` held from ``coef_req`` until ``coef_done``) is carried out in a cycle without a
pipeline read, and ``coef_done`` pulses two cycles after that cycle, with ``coef_rdata`` valid in the
``coef_done`` cycle only. It applies the keep rule with the channel's
coefficient and the link's ``cm_mean`` and emits one result per channel, in the order received, three
cycles after its ``ch_valid``: ``zs_valid``, ``zs_link``, ``zs_channel``, ``zs_keep`` (never set for a channel
that is not usable), ``zs_bits`` (the packed channel, first bit at 31) and ``zs_length`` (12, 22 or
32).

Packer, event buffer and framer
-------------------------------

``packer`` takes the event on ``ev_start`` and asks ``evbuf`` for admission with an ``adm_req``
pulse in the cycle before it would allocate the event's first words. ``adm_result`` (0 whole, 1
truncated, 2 dropped) and ``adm_base`` (the event's first word address) answer in the same cycle.
``alloc_count`` gives the words allocated in each cycle (0, 1 or 2). Writes (``wr_en``, ``wr_addr``
of 12 bits, ``wr_data``) always win their bank. At the end of the event ``done`` pulses with
``done_length``, ``done_flags`` ([0] truncated, [1] aborted, [2] some link not complete) and
``done_number``, in the cycle of the event's last write. An aborted event is done with length 0, and
``evbuf`` returns its allocated words. A dropped event writes nothing and is not done.
``cycles_max`` holds the longest event seen, counted from ``ev_time`` to the cycle of its last
write, both included. It is updated when the event's last channel is taken, with the cycles still
to come to that write added, and it is kept over ``clear``.

Even and odd links keep their own CRC-32 state, which takes one 64-bit word a cycle, data words
ahead of the SP1 word. From release 2.1 the update is written as one parity for each state bit over
a fixed mask of the word and the state, and the masks are computed at elaboration from the serial
form of the update. Synthesis builds each parity as a balanced tree, so the loop has 8 XOR levels in
place of the serial form's 20. Registers, cycles and bank writes are those of release 2.0.
``make check-packer`` synthesizes both packers, proves their netlists equal register by register
with ``scan_en`` at 0 and ``rst_n`` at 1, and proves each netlist equal to its own RTL from reset.

From release 1.1 the packer has a ``stats_clear`` input from ``regfile``. It zeroes ``cycles_max``
ahead of the update, so an event whose last channel is taken in the clear cycle is not recorded.
An event that is still being packed when the clear comes is recorded with its whole length.

``evbuf`` keeps the occupancy, the truncation state, the admission rule and the descriptor FIFO of
``DESC_ENTRIES`` entries, and pulses ``ev_stored``, ``ev_dropped`` and ``ev_truncated`` for the
counters. The framer pops a descriptor with ``desc_pop`` while ``desc_valid``, reads words with
``rd_req`` and ``rd_addr`` (one request held until ``rd_valid``) and receives ``rd_data`` from the
bank-mux register. ``rd_data`` is valid in the ``rd_valid`` cycle, and from release 1.2 it holds
until the next ``rd_valid``. A word is counted as sent when it is read.

``framer`` loads ``out_d``, ``out_frame`` and ``out_busy`` only in cycles in which ``out_phase`` is
high, so that they change on the edge at which ``out_clk`` falls. ``out_phase`` is a copy of the
``out_clk`` divider in ``u_clk_rst``, which asserts the two equal while ``test_mode`` is low.

Control
-------

``spi_slave`` runs on the SPI clock, with the frame logic on ``frame_rst_n`` and the request toggle
and held words on ``rst_n``. At the end of a write frame (bit 39) and after the address of a read
frame (bit 7) it holds ``req_read``, ``req_addr`` and ``req_wdata`` and toggles ``req_toggle``. It
loads the read data from ``rdata`` at bit 15 of a read frame, after ``ack_toggle`` has been seen
through a synchronizer.

``regfile`` synchronizes ``req_toggle``, performs the access, captures ``rdata`` and toggles
``ack_toggle``. It holds the configuration registers and the counters, synchronizes the link-domain
toggles and levels, and pulses ``req_link_reset`` or ``req_core_reset`` on a write of the CTRL
bits.

From release 1.1 ``regfile`` also drives ``stats_clear``, which is high in the cycle of a CTRL
write with bit 18 (CNT_CLR) set. It is decoded from the write without a register and goes to the
packer as well. Every counter takes it after ``rst_n`` and ahead of its count, so the counter is
zero after the write cycle and a count in that cycle is lost. The registers that hold the last
value seen of each link-domain toggle keep following their synchronizers through the clear, so a
toggle that reaches the synchronizer output in the write cycle is not counted later. The reset
requests are ignored in test mode by ``reset_seq``, but ``stats_clear`` acts in every mode.

The data-loss flags ``trunc_seen`` and ``drop_seen`` (from release 1.4) are plain registers of
``regfile`` on the ungated core clock and the core domain's ``rst_n``. ``stats_clear`` clears them
ahead of their causes, ``truncating`` from ``evbuf`` and the ``ev_dropped`` pulse that also counts
``DROPPED``, and the read multiplexer puts them at ``STATUS`` bits 4 and 5. They take no functional
clock gate, so each samples its cause in every cycle.

``reset_seq`` runs the register-bit reset sequence, in the order that the slot-protocol model
checks (``model/murphi/README.rst``). On a request it clears ``core_ready`` and waits until the link
side is seen disarmed, then sets ``seq_hold`` (and ``dp_clear`` for a core reset), then sets
``link_hold``, waits until the link domain is seen in reset (``link_rst_n`` low through a
synchronizer), then sets ``read_clear``, waits until every ``fill_zero`` is set and 32 cycles have
passed, releases ``link_hold``, waits until the link domain is seen out of reset, releases
``read_clear``, ``seq_hold`` and ``dp_clear``, sets ``core_ready`` and waits until the link side is
seen armed again. ``reset_busy`` is high from the request to the end. A request that arrives before
the link side has armed waits for it. Requests are ignored in test mode.

Clocks, resets and test
-----------------------

``test_ctrl`` opens the scan-group gates. Every bit of ``group_enable`` is set outside shift. In
shift (``test_mode`` and ``scan_en`` high) bit g is set only while the phase on ``lnk_d[3]`` and
``lnk_d[1]`` reads the Gray code of group g (00, 01, 11 and 10 for groups 0 to 3).

``clk_rst`` holds the test-mode clock muxes of the link and SPI roots, one group gate per root and
group (``clk_core_g``, ``clk_link_g`` and ``clk_spi_g``), the reset synchronizers of the three
domains and the reset muxes, which take every reset from ``rst_n`` in test mode. ``link_hold``
resets the link domain through its synchronizer outside test mode. The ``out_clk`` divider and its copy
``out_phase`` are core-domain flops on ``clk_core_g[3]``, reset by ``core_rst_n``. The divider
drives ``out_clk_pin`` alone through ``u_out_clk_buf``, a ``clock_buf`` wrapper around one
``sg13g2_buf_4``, and ``out_phase`` goes to the framer.

Functional clock gates
----------------------

From release 1.2 the register banks that hold on most cycles are clocked through ``clock_gate``
wrappers in the unit that owns them. A gate takes its unit's clock, its enable is computed from
registers of the same clock domain, and its test enable is ``scan_en``. The gate is therefore open
in shift and follows its enable in func and capture.

An enable is high in every cycle in which one of the registers behind the gate loads, and each
register keeps its own load condition behind the gate, so it holds the same value as in release 1.1
in every cycle. The five register banks that 1.1 loaded on every cycle are the exception given
below. Where the registers have an asynchronous reset, the enable also includes that reset. A
simulation that starts with the reset already low gives the flops no reset edge, and they then take
the reset at the first clock edge that the open gate passes.

.. list-table::
   :header-rows: 1
   :widths: 12 24 34 30

   * - unit
     - gate
     - registers
     - enable
   * - ``evbuf``
     - ``g_desc[e].u_gate_desc``, one for each entry
     - ``desc_store[e]``
     - ``done`` while ``desc_write`` is e
   * - ``evbuf``
     - ``g_bank[b].u_gate_bank``, one for each bank
     - ``bank_q[b]``
     - ``read_issued`` while ``issued_bank`` is b
   * - ``evbuf``
     - ``u_gate_read``
     - ``rd_data``
     - ``read_loaded``
   * - ``event_seq``
     - ``u_gate_status``
     - ``ev_time``, ``ev_number``, ``ev_link_status``, ``received``
     - ``event_cycle`` bit 0, 2 or 3
   * - ``event_seq``
     - ``u_gate_cm``
     - ``cm_shift``
     - ``event_cycle`` bits 4 to 7
   * - ``event_seq``
     - ``u_gate_header``
     - ``header_shift``
     - ``event_cycle`` bits 1 to 9
   * - ``packer``
     - ``u_gate_context``
     - ``link_header``, ``link_status``, ``event_number``, ``event_time``
     - ``ev_start`` while ``event_open`` is low
   * - ``packer``
     - ``u_gate_start``
     - ``start_number``
     - ``ev_start``
   * - ``stage_ctl``
     - ``u_gate_rd``
     - ``rd_data``
     - ``rd_pending``, or ``core_rst_n`` low
   * - ``link_rx``
     - ``u_gate_word``
     - ``word``
     - ``header_start`` or ``packet_word``, or ``rst_n`` low
   * - ``link_rx``
     - ``u_gate_slots``
     - ``slot_status``
     - ``decide``, ``packet_end`` while ``receiving``, or ``rst_n`` low
   * - ``trig_ctl``
     - ``u_gate_numbers``
     - ``slot_numbers``, ``accept_slot``
     - ``taken``, or ``rst_n`` low
   * - ``regfile``
     - ``u_gate_config``
     - ``cfg_link_en``, ``cfg_cm_group4``, ``cfg_link_timeout``, ``cfg_trunc_on``,
       ``cfg_trunc_off``, ``cfg_desc_min``, ``coef_address``, ``coef_write``, ``coef_addr``,
       ``coef_wdata``, ``coef_fetched``, ``spi_rdata``
     - ``access``, ``issue_fetch`` or ``coef_done``, or ``rst_n`` low
   * - ``regfile``
     - ``u_gate_counts``
     - ``events_count``, ``dropped_count``, ``truncated_count``, ``refused_count``
     - ``access``, ``ev_stored``, ``ev_dropped``, ``ev_truncated``, or a refused trigger seen
       (``refused_sync`` differs from ``refused_seen``) while ``count_link``, or ``rst_n`` low
   * - ``regfile``
     - ``u_gate_errors``
     - ``discard_count``, ``loss_count``, ``bad_count``
     - ``access``, a discard or alignment loss of any link seen while ``count_link``, any
       ``bad_slot`` bit, or ``rst_n`` low
   * - ``framer``
     - ``u_gate_fetch``
     - ``next_word``, ``event_number``, ``event_length``, ``fetch_left``, ``rd_addr``
     - ``desc_pop``, ``rd_valid`` or ``trailer_go``
   * - ``framer``
     - ``u_gate_send``
     - ``send_part``, ``send_word``, ``send_frame``
     - ``slot`` (``out_phase`` low) or ``clear``, or ``rst_n`` low

Each ``link_rx`` has its own ``u_gate_word`` and ``u_gate_slots``, and each ``stage_ctl`` its own
``u_gate_rd``. The ``regfile`` counter gates take ``access`` in place of ``stats_clear``, which it
covers, because ``stats_clear`` is decoded from the held SPI words and no word of the SPI domain may
reach a gate enable. The counters still clear on ``stats_clear`` behind the gate.

Where the enable equals the load condition exactly, the registers have no load enable of their own
and load at every edge that the gate passes. These are the descriptor entries (``desc_store[e]``
takes ``done_number``, ``done_length`` and ``done_flags`` bits 2 and 0), the link word of each
receiver (``word`` takes ``link_word``, and ``rst_n`` clears it), and the packer's event context
(``link_header``, ``link_status``, ``event_number`` and ``event_time``) with ``start_number``.

The five register banks that release 1.1 loaded on every cycle now load only in the cycles whose
data is used. The staging output register (``stage_ctl.rd_data``) and the bank output registers
(``evbuf.bank_q``) load in the cycle after a read of their macro. The bank-mux register
(``evbuf.rd_data``) loads in the cycle before ``rd_valid``. ``cm_shift`` shifts in event cycles 4
to 7, so ``cm_values`` is valid at ``cm_load`` and holds until the next event's cycle 4.
``header_shift`` shifts in event cycles 1 to 9, so ``ev_link_header`` at every ``ev_start``, a
start that a hold forces included, is the same as in release 1.1, and it holds after event cycle 9.
Event cycle k is the cycle in which ``event_cycle`` bit k is set, which is cycle k of the
sequencer's read table.

Each ``stage_ctl`` has one new flop for its gate, ``rd_pending``, on the core clock. It takes
``rd_en`` at every edge, so it is high in the cycle in which the macro's B port presents the data of
a read. ``core_rst_n`` clears it, and ``read_clear`` does not. ``u_gate_rd`` opens while
``rd_pending`` is high or ``core_rst_n`` is low.

The framer's fetch registers have no ``clear`` branch, and their enable has no ``clear`` term.
After a datapath clear, ``desc_pop`` loads them again before the next read. Every other register of
these units runs on the ungated clock as in release 1.1, among them the register file's reset
requests, coefficient handshake flags, synchronizers and toggle-edge registers, and the framer's
port registers.
