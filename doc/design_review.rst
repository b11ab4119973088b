Espanola-DCC design review
==========================

The plan of Espanola-DCC was reviewed against the requirements by working concrete cases through
it: area and pin counts, timing budgets across boundaries and corners, the clock and power plans
and the design's own hazards. Every fault below was shown with a failing case, and the plan and
the specification carry every fix. A second review of the fixed plan added the three rows that
follow the descriptor rows, and a review of the change at the output port, where the data moved to
the edge at which ``out_clk`` falls, added the last six.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - A full event read 320 words one a cycle and passed ten registers, so link 7's last word
       reached its bank in cycle 329 and its map and CRC in cycles 330 and 331, over the goal.
     - high
     - Status, header and common-mode words are read four a cycle on the four staging ports, the
       coefficient is read beside the link mux, field select joins the compare stage and each
       link's map and CRC go to reserved slots in spare write cycles. The cycle table gives 316 at
       worst.
     - test=workload (``FIGURE event_cycles`` against the goal of 330)
   * - At 200 kHz with 80-word events and 32 descriptors, all descriptors were in use with only
       2,560 words stored, so truncation never started and 22% of the events were dropped whole.
     - high
     - Truncation is also held on while fewer than ``DESC_MIN`` descriptors are free, and the
       specification derives the ``DESC_MIN`` that a sustained run needs.
     - test=workload (no drops, at the chosen ``DESC_ENTRIES`` and at 16), test=full
   * - With the threshold at 4,000 and 3,990 words stored, a full event of 168 words was admitted
       whole and the occupancy reached 4,117 of the 4,096 words, over unsent data.
     - high
     - Each event is checked against the free space when the packer takes it: whole only if the
       largest full event fits, truncated if its headers and maps fit, dropped otherwise. The
       check comes after the previous event's last allocation, so nothing is in flight.
     - test=truncation, test=mixed, RTL assertions (the 4-cycle truncation rule)
   * - After a timeout with a masked link, or a 25-word packet, staging kept no event boundaries,
       and the sequencer joined one link's words of trigger k with the other links' trigger k+9
       under a valid CRC.
     - high
     - Each receiver writes exactly one slot per accepted trigger, with the trigger number and a
       status, and the sequencer reads slot k of every link for event k.
     - test=links, test=mixed
   * - A core-datapath reset alone sent events 0 to 159 again, and a link-domain reset alone moved
       a Gray pointer by five bits at once, so the core could see 360 words and start an event
       that never arrived.
     - high
     - Either register reset clears both ends of every slot count in a fixed order, holding the
       read side first and releasing in reverse once every count and synchronizer reads zero,
       and closes the event in progress as aborted.
     - test=resets, test=reset_min, Murphi models (``make model``)
   * - Turned so that their pins face east, the two west staging macros have their Metal4 supply
       pins parallel to the Metal5 straps, which then cross none of them.
     - high
     - The turned macros get a grid of their own: TopMetal1 straps drop via stacks straight onto
       their Metal4 pins.
     - power grid work, sign-off checks (macros, grid, ir)
   * - The plan gave the tester 20% of the test period and the limits 25%, and at 25% a scan-out
       path from a west chain through a 5 pF pad missed by up to 0.4 ns (1.5 ns from the link
       root).
     - high
     - Both say 20% (2 ns), and every chain ends on a flop placed beside its ``out_d`` pad.
     - floorplan and test-clock work, sign-off checks (timing in shift and capture), chain balance
   * - In test mode the link subtree was clocked about 0.8 ns after the core subtree, so the
       capture-mode port registers of ``lnk_d`` and ``out_d`` were 0.8 ns apart against a 300 ps
       window, and core-to-link paths needed hold delay.
     - medium
     - One tree is built through the test muxes, so the port registers of every mode lie within
       0.093 ns of the mean and need no ``[[timing.offset]]``. Hold between the roots is repaired
       like any other, and lockup latches take the offset in shift.
     - test-clock work, sign-off checks (timing in shift and capture)
   * - A 1 shifted into the core-reset bit cleared the datapath in mid-shift, and ``spi_cs_n`` held
       high kept the SPI frame flops in reset through the shift.
     - medium
     - In test mode every reset comes from ``rst_n`` alone, and ``test_mode`` changes only while
       ``rst_n`` is low.
     - test-clock work, scan shift simulation, test=shift
   * - The core was sized at 56% from the netlist but measured after layout, where the clock tree
       and repair add 15 to 20% of cell area and the figure reads about 59%.
     - medium
     - 56% is defined on the placed design after scan insertion, the routed figure is reported
       beside it, and the outline is fixed at RTL freeze from the measured area.
     - utilization work, layout check (in CI on the placed design), utilization script (routed)
   * - With the ``out_clk`` divider on the south edge, ``out_clk`` reached its east pad 1.2 to
       1.5 ns after ``out_d``.
     - low
     - The divider and the output registers sit in the east band beside their pads.
     - sign-off checks (timing in func)
   * - ``spi_miso`` on an always-driven pad could not share an SPI bus.
     - low
     - A tri-state pad driven only while ``spi_cs_n`` is low, turnaround bits in the read frame,
       and the hand-off toggle kept outside the frame reset.
     - test=spi
   * - SRAM data inputs need about 1.0 ns of hold at the slow corner.
     - low
     - The bit masks are tied high, and the hold buffers at the macro inputs, about a sixth of
       the budget, are counted in the 8%.
     - sign-off checks (timing), hold share script
   * - The 5 pF board load exceeds the output pads' Liberty limit of 2.1 pF.
     - low
     - Each output pad pin is listed under ``[[timing.macro_pin]]`` and held to the pad's tables.
     - sign-off checks (timing)
   * - At 200 kHz the output sustains only about 45 words of channel data an event, which the plan
       did not say.
     - low
     - None in the design. The figure is derived in the specification beside the thresholds and
       the descriptor setting.
     - test=workload, test=truncation
   * - The locked cell limit is twice the 31,000-cell estimate.
     - low
     - None. The limit is a ceiling, and the planned 31,000 stays a target of its own, which also
       sets ``DESC_ENTRIES``.
     - sign-off checks (cells), utilization script
   * - A late or missing link packet shifted that link's data by one event with a good status.
     - high
     - The packet's event number is checked against the oldest open slot's trigger number. Older
       packets are discarded, a newer one closes the slot as missing, and a slot is closed as
       late after ``LINK_TIMEOUT``.
     - test=links (late packet after its slot closed), test=mixed
   * - One missing link corrupted the common mode of the healthy links in its group.
     - high
     - The mean counts only the common-mode words of links whose slot is complete, or short with
       at least three words, divided by 2, 4, 6 or 8. A group with no such link has a common mode
       of 0 and keeps no channel.
     - test=cm_missing
   * - After a register-bit reset, the link side could accept a trigger that the sequencer never
       recorded.
     - high
     - The trigger number and every slot count are cleared together, and ``lnk_frame`` is ignored
       until the link side is armed by a synchronized ready from the released core, after
       ``rst_n`` as well.
     - test=resets, test=reset_min, Murphi models (``make model``)
   * - The output paths are not matched: the port registers hang on the four group gates of the
       core root and the divider on one of them, ten data bits leave through an inverter, and at
       the core domain's 0.6 ns skew out_d[15] had 0.04 ns of setup against out_clk at slow.
     - medium
     - The divider and the port registers are placed at their pads and the paths are timed as
       built after the tree, with the unshared tree and the inverters counted in the
       specification's budget.
     - sign-off checks (timing, output_setup/func)
   * - The tester budget on out_d claimed 3.6 ns spare without the clock insertion, and at 3 ns of
       insertion the margin falls under 0.3 ns.
     - medium
     - The budget table counts the insertion and gives about 1.4 ns spare. The layout's repair sees
       the shift and capture modes, so a longer tree shows at once.
     - sign-off checks (timing, output_setup/shift and /capture)
   * - The interface still said that the outputs change on the edge at which out_clk rises.
     - low
     - The output section gives the falling edge and the windows at the pins.
     - test=workload (output monitor)
   * - The budget text took 7 pF pad delays for 5 pF and left out the 5% derate.
     - low
     - The text gives the 5 pF rising and falling figures with the derate.
     - none (document)
   * - The framer's phase is a copy of the divider, and scan loads the two apart, so in a test mode
       an output could change at the edge at which out_clk rises; the clock table listed clk_out in
       capture.
     - low
     - The hold exception is in func only, capture defines no clk_out, and an assertion holds the
       copy equal to the divider while ``test_mode`` is low.
     - bench (assertion in ``u_clk_rst``), sign-off checks (timing)
   * - The ECO stage still replaced the out_clk driver and kept delay cells before every output pad.
     - low
     - The ECO stage repairs only what the routed database still misses in any mode.
     - flow (ECO stage record)

Release 1.1: statistics clear
-----------------------------

The change of release 1.1 (``CTRL.CNT_CLR`` and ``ID`` 0xDCC00002) was reviewed from the
requirements, the specification and the RTL patch alone, by working each case in which the clear
meets another request on a counter through the patched RTL, cycle by cycle. The review found no fault
in the four event counters, in saturation, in the reads of ``CTRL`` and ``ID``, in a clear with
``LINK_RST`` or after ``rst_n``, in test mode, scan or the new crossings. The faults it showed are
below. Every fix is in the interface specification, since the RTL does what the fixed text says and
needs no flop for it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - A clear landed between an event's last channel and its last event-buffer write left
       ``CYCLES_MAX`` at 0 with the event counted in ``EVENTS``, where the text timed
       ``CYCLES_MAX`` at the last write.
     - high
     - The text gives the time at which the packer takes the length (the last channel, 5 or 6
       cycles before the last write) and the outcome of a clear in between. Committing the length
       with ``EVENTS`` would have needed 10 more flops.
     - test=clear (``CYCLES_MAX`` sweep)
   * - A refused trigger whose toggle was in the synchronizer's second stage in the write cycle was
       lost, where the text said every toggle inside the synchronizer is counted after the clear.
     - high
     - The text separates the first stage (counted after the clear) from the output (lost with the
       write cycle) and gives two to four core cycles through the synchronizer.
     - test=clear (``TRIG_REFUSED`` and ``LINK_ERRORS`` sweeps)
   * - A clear written with ``CORE_RST`` added nothing to ``EVENTS``, where the text said the event
       that the reset aborts adds 1, because the packer is cleared before the abort reaches it.
     - high
     - The text gives ``LINK_RST`` and ``CORE_RST`` apart: the core reset discards the event in
       progress uncounted, and an event finished before the datapath clear is counted and never
       sent, in a free order. The resets table says the same.
     - test=clear_resets
   * - Accepted events that a register reset drops from the slots were said to be counted, and no
       register counts them.
     - medium
     - The text says that only an event that the packer aborts or the buffer refuses is counted.
     - test=clear_resets
   * - The table timed the late-slot count at the closing of the slot and gave no time for an
       aborted event's count.
     - medium
     - The text times it at the event's start, 10 core cycles after its first staging read, and the
       aborted event's count at the abort, with a free order against a clear during the reset.
     - test=clear (late-slot sweep), test=clear_resets
   * - The bound of four core cycles on the write cycle after bit 39 did not hold with a metastable
       first stage and the SPI clock's insertion.
     - medium
     - The bound is five core cycles.
     - test=clear (every sweep reads its outcome against that window)
   * - The 1.0 bench read ``ID`` as 0xDCC00001 and no run wrote ``CNT_CLR``.
     - medium
     - The bench patch of the ECO checks 0xDCC00002 and adds the clear runs.
     - test=clear, test=clear_resets, every run (``ID``)
   * - The integration notes still said counters are cleared only by ``rst_n``, the unit notes did
       not name ``stats_clear``, ``EVENTS`` left out aborted events, and the comment on the SPI
       crossing in ``constraints/func.sdc`` calls the held words stable long before the toggle,
       where they change on the same edge and the toggle's two synchronizer stages give the margin.
     - low
     - The documents are fixed. The constraint comment is kept, because the constraints are frozen
       with release 1.0; the crossing itself is correct and sign-off's crossings check passes on
       1.1.
     - none (document)

Release 1.2: functional clock gates
-----------------------------------

The clock gates of release 1.2 (``Functional clock gates`` in the specification) were reviewed from
the requirements, the specification and the planned change alone, before the RTL changed. The
cases worked were a gated register in the first cycle after each reset, an SPI write and read
through the synchronizer, a coefficient write and fetch, the header change within 4 core cycles
after the threshold, the truncation release, shift and capture with the new gates, each domain's
reset alone and together in mid-traffic, the statistics clear, an event forced early by a hold and
an aborted event. The review found the four-cycle header change, the SPI and coefficient paths, the
scan modes, the stagger, shift hold across group boundaries, the enables' timing and the event
cycle budget sound. The faults it showed, and one that the first testbench run of the RTL showed,
are below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - A ``CORE_RST`` in mid-event left the framer's fetch registers with a stale read address
       if their gate had no ``clear`` term, and the next event went out with words of the
       discarded one.
     - high
     - None needed in the RTL: those registers have no clear branch in 1.1 either, and
       ``desc_pop`` reloads the read address before the next read. The specification says so
       beside the table, and every other gate's enable includes ``clear`` where its registers
       have one.
     - test=resets, test=clear_resets
   * - The bank output gate opening on a read that was issued but not granted would load the
       bank's previous word one cycle early.
     - medium
     - None needed in the RTL: ``read_issued`` is the registered copy of the bank read strobe
       after the write priority, so it follows the macro's own access. The table names it so.
     - test=workload, test=full, test=truncation
   * - ``stats_clear`` in the counters' gate enables is decoded from held SPI words, so an
       enable took data from the SPI domain, against the plan's rule and the crossings check.
     - medium
     - The counter gates take ``access`` (core domain, through the request synchronizer), which
       covers ``stats_clear``; the counters keep ``stats_clear`` in their own load logic.
     - test=clear, test=clear_resets, sign-off crossings
   * - The plan named no build route, and an ECO on 1.1's layout would fail the frozen clock tree
       and chains by construction.
     - medium
     - Release 1.2 is a new layout through the main flow with its own whole sign-off, and every
       layout figure is measured again.
     - release run rel12 (``runs/release-1.2.rst``)
   * - Gated flops with an asynchronous reset never took it in a simulation that starts with
       ``rst_n`` already low, since they saw neither a reset edge nor a clock edge, and the
       configuration read back 0 (found by the first testbench run of the RTL).
     - high
     - Each gate whose registers have a reset is also open while that reset is asserted, and
       passes the first edge after the release, at which every register keeps its load
       condition.
     - every run (register reads after ``rst_n``), gate-level simulation from random starts
   * - The table's enable column did not list every load condition, the event cycle numbering
       was not given, the claim on the five banks rested on an unstated macro behaviour, a
       descriptor entry's 22 bits disagreed with its four named fields, two gates shared the name
       ``u_gate_slots``, the need for ``scan_en`` low in func, the new flop's reset and the
       skew figure's treatment of gate pins were not stated.
     - low
     - The specification gives every enable in full, the numbering against the event cycle table,
       the macro's output behaviour, the stored descriptor fields, ``scan_en`` low in func, the
       reset of ``rd_pending`` and the skew figure's registers. The trigger unit's gate is
       ``u_gate_numbers``.
     - none (document)

Release 1.3: spare cells
------------------------

The spare cells of release 1.3 (``Spare cells`` in the specification, ``Metal-only fixes`` in the
integration notes) were reviewed from the requirements, the specification and the integration
notes alone, while the flow stage was being written. The cases worked were the cluster's area and
tie loads against the kit's views, the utilization and the die against the floorplan limits, the
spare flops and gate in func, shift and capture with the staggered groups, reset and the four-state
check, and one fix of each kind: a core register with and without an enable, with a reset, a link
register and a gate-only change. The cell figures, tie loads, pin names, output loads, the
utilization, the modes, the chain balance and the clocking of unused spares were found sound.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - A new 4-bit register in a link receiver needs a link-domain flop, but every spare flop hung
       on the core root among core flops, so moving its clock made a change of root with no lockup
       latch, and the fix needed a new layout.
     - high
     - Each cluster's gate hangs on the group gate of the root whose flops are most numerous in its
       grid square, so clusters among the link receivers are on the link root and the stitching
       gives them their latches when the chains are built.
     - floorplan check (spare roots), chain check
   * - A register with a reset built on a spare flop behind its cluster's gate, with the load
       condition alone as the enable, saw no edge during a reset that starts before the first clock
       edge and stayed unknown, which the four-state check fails.
     - medium
     - The integration notes make the enable high while the reset is asserted, as for the
       functional gates.
     - none (document); the four-state check of the fixed netlist
   * - The delay estimate counted only the cluster's buffer. The wire into the cluster slows the
       existing driver by 0.35 to 0.7 ns, so a fix costs 0.8 to 1.2 ns, not 0.3 ns.
     - medium
     - The specification gives the round trip and sends a fix with less slack to a nearer cluster
       or a new layout.
     - none (document)
   * - Inputs of a used gate that the fix leaves unused stayed tied low, so a three-input NAND used
       with two inputs gave a constant output.
     - low
     - Such inputs move to their non-controlling level on the cluster's tie-high cell.
     - none (document); the equivalence of the fixed netlist
   * - The plan did not fix the outline, and a core derived again at 56% with the spares would grow
       to about 2,037 um and move every bond pad, past the die-area ceiling above 57 clusters.
     - low
     - The floorplan keeps 1.2's 536 rows whatever the netlist, and the count of clusters is capped
       at 90.
     - floorplan check, pinout check, release run
   * - The plan named neither the step that adds the spares nor the netlist of the CI equivalence,
       which was copied before the spares existed.
     - low
     - The spares are placed between global placement and stitching, and the CI equivalence runs on
       the netlist after that step.
     - CI equivalence
   * - The cell count of a cluster read 20 instead of 21, the integration notes still named release
       1.2, the spare list was missing from the views, the clock power of the spares left out the
       tree that reaches them, and the fill of the base layers was not held by a metal-only fix.
     - low
     - Corrected. A fix keeps the base-layer fill, which the frozen ``base_layers`` check holds.
     - none (document)

Release 1.4: data-loss flags as a metal-only change
---------------------------------------------------

The data-loss flags of release 1.4 and the plan of their metal-only change (``Data-loss flags`` in
the interface, ``Release 1.4`` in the specification and the integration notes) were reviewed from
the requirements, the specification, the plan, the RTL patch and the netlist edit alone, before the
bench patch and the release run. The cases worked were a drop and a truncation in the clear's write
cycle, a clear while truncation is on, each reset alone in mid-traffic and all together, a read in
the first cycle after each reset, test mode, and the edit gate by gate against the RTL (truth tables
of the tapped signals, polarities, the flags' clock gate, reset and scan successors, fanout, double
drivers), the new paths' setup, hold, recovery and removal on the extracted 1.4 layout, and the
masks from a layer comparison of the two GDS. The netlist edit, its timing and the mask claim were
found sound.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - The change named a bench patch in ``eco/`` that was not yet written, so the patched copy could
       not be made, and the 1.3 bench fails on the new ``ID`` and reads neither flag.
     - high
     - ``eco/bench.patch`` sets ``ID`` to 0xDCC00003 and checks both flags in the bench's runs.
     - bench of the ECO configuration, in CI
   * - The table of count timings said ``TRUNC_SEEN`` is reached one cycle after ``TRUNCATING``
       rises. A one-cycle ``TRUNCATING`` pulse in the clear's write cycle then leaves the flag at 0,
       against the table's rule that a cause after the write cycle is kept.
     - medium
     - The row gives the cycle in which ``TRUNCATING`` is high, and the clear's rule says the flag
       is set again only if ``TRUNCATING`` is still high later.
     - bench, clear runs
   * - With ``DESC_MIN`` at 0 and ``TRUNC_ON`` above the buffer's whole-event level, events are
       truncated while ``TRUNCATING`` stays 0, so ``TRUNC_SEEN`` misses a loss, and refused triggers
       set neither flag, against the claim that one read tells whether data were lost.
     - medium
     - The flag follows the truncation state as the register map asks. The interface narrows the
       claim to the event buffer and names the settings and counters that need their own reads.
     - none (document)
   * - A ``CNT_CLR`` written with ``CORE_RST`` while ``TRUNCATING`` is high leaves ``TRUNC_SEEN`` set
       again before the datapath is cleared, and an event refused in that window sets
       ``DROP_SEEN``, which the outcome table did not say.
     - low
     - The table gives both outcomes and tells software to clear again once ``RESET_BUSY`` is low.
     - none (document)
   * - The specification called ``sg13g2_sdfrbpq_1`` the flop used without reset, while ``drop_seen``
       uses it with one, and the integration notes gave the longest new wire to the wrong net.
     - low
     - Both sentences corrected.
     - none (document)
   * - The register table said the truncation thresholds are read at each event start, while the
       event buffer compares them in every cycle: writing ``DESC_MIN`` above the free descriptors
       after ``rst_n`` sets ``TRUNCATING`` with no event, in 1.3 as in 1.4, and in 1.4 also
       ``TRUNC_SEEN``. Found by the bench patch's ``spi`` run.
     - medium
     - The RTL is kept, since 1.3's behaviour may not change in a metal-only release. The interface
       says that the thresholds act at once, and the bench expects both bits set there.
     - bench, ``spi`` run

Speed grade 110.22 MHz
----------------------

The 110.22 MHz grade (``Speed grades`` in the specification) was reviewed from the requirements,
the specification, the interface and the planned change alone: one layout built with the
110.22 MHz constraints and signed off at both grades, the constraints' core period, the scan-in
gate, and no RTL change. The cases worked were a threshold write against the next event's header,
the 330-cycle event and the trigger rate at the new link-to-core ratio, each reset alone in
mid-traffic and an access in the first cycle after it, the crossings' bounds and held words at the
new ratio, shift and capture through the scan-in gate, the output port at 55.11 MHz with its
multicycle hold, and every budget of the grade recomputed. No case made the part fail at either
grade. The faults below are in documents and plans.

.. list-table::
   :header-rows: 1
   :widths: 45 8 30 17

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - After ``LINK_RST`` the link side arms three link cycles after the release and ``RESET_BUSY``
       falls only after ``ARMED`` has crossed, so a trigger right after ``RESET_BUSY`` falls is
       accepted as event 0, while the interface said a trigger in the first cycle after a reset is
       ignored. That holds only after ``rst_n``.
     - medium
     - The interface gives the two cases apart: ignored in the first link cycle after ``rst_n``,
       accepted in any link cycle after the core cycle in which ``RESET_BUSY`` reads 0.
     - none (document)
   * - With occupancy at 2,500, ``TRUNC_ON`` written to 1,000 in cycle W and an event checked in
       W+2, the interface gave neither the outcome nor a free order, only that thresholds act at
       once. ``DESC_MIN`` and ``TRUNC_OFF`` had the same gap.
     - medium
     - The interface gives the cycles, read from the event buffer's RTL: ``DESC_MIN`` and
       ``TRUNC_OFF`` act on checks from W+2, and ``TRUNC_ON`` is compared only after an
       allocation, so it sets truncation two cycles after the first allocation in or after W.
     - none (document); the ``spi`` run checks ``DESC_MIN`` with no event
   * - The power goal and the sustained run's drop were stated once, while 10% more clock power at
       110.22 MHz turns a 42.1 mW, 1.46% pass at 100.2 MHz into 46.3 mW and 1.6%.
     - medium
     - The 110.22 MHz configuration reads ``design_110.json``, so its power and IR checks run the
       sustained workload at 9.072 ns. The specification says which configuration holds which
       figure.
     - whole sign-off of ``espanola_dcc_110`` (power, ir)
   * - At 9.98 ns four link cycles equal five core cycles, so a bench at 100.2 MHz meets the link
       edges at few phases of the core cycle, and no bench run at 9.072 ns was named.
     - medium
     - Every bench run also runs at 9.072 ns, in CI and in the 110.22 MHz sign-off, and the bench's
       link clock runs 1 ps slow so that its phase sweeps at both periods.
     - bench of ``espanola_dcc_110``, in CI
   * - The overflowing 316-cycle event writes its last word in cycle 314 and the next check comes
       in its cycle 319, five cycles later, where the specification said six.
     - low
     - The specification says five. The four-cycle rule holds either way.
     - RTL assertion ``truncation_in_time`` in every bench run
   * - The output lag at 110.22 MHz is 9.072 - 8.0 - 0.5444 = 0.5276 ns, a maximum, stated as
       0.53 ns.
     - low
     - Stated as 0.527 ns in the interface and the specification.
     - timing of ``espanola_dcc_110`` (output_setup)
   * - Figures that follow from the output rate (words per event, the ``DESC_MIN`` bound, events
       stored whole) and the reset times were given for 100.2 MHz only.
     - low
     - The specification gives the 110.22 MHz values and says that the reset times are upper
       bounds there.
     - none (document)

Release 2.1: the packer's CRC update
------------------------------------

The change of release 2.1 (the CRC update in ``Packer, event buffer and framer`` of the unit
descriptions) was reviewed from the requirements, the specification, the interface, the plan of the
change and both packers' RTL. The plan writes each bit of the update as one parity over a fixed
mask and leaves every register, select and load condition as it was. Taking the data word's share a
stage earlier was set aside, since it would put that share's XOR tree behind the shifter and move a
share across the kill, clear and parity-select timing. The cases worked were a kill or a clear in
the cycle in which a data word or the SP1 word enters the CRC, a link's first word after the
previous link's SP1, a spill and its flush, a parity change between two updates, truncation to
headers, LINK_RST, CORE_RST and ``rst_n`` mid-event, unknown values entering the CRC, the masks'
bit and term order, the elaboration of the masks by each tool that reads the RTL, the loop's budget
at 9.072 ns, and the cell count. The update was shown to be the same function as release 2.0's. Each
cone reduces to XOR and NOT cells and agrees with 2.0's on the zero word and on all 96 unit vectors,
and the masks that synthesis, Verilator and the four-state simulator elaborate equal those of the
serial form. No case made the packers differ. The rows below are weaknesses of the evidence.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - A kill or a clear in a cycle in which SP1 enters the CRC. Both packers take SP1 and write it,
       and the kill clears ``sp0_pending``, so SP0 is never written. No run of the bench reaches
       this cycle (0 in 72 runs, with 47 kills).
     - low
     - None in the design. The register-by-register proof covers every state and input of the
       update, so the cycle is covered by proof and not by simulation.
     - ``make check-packer`` (registers)
   * - A link's first word in the cycle after the previous link's SP1. While channels arrive one a
       cycle, the next link's ``s1_first`` always comes before the previous SP1 goes, so the
       cycle cannot occur. The nearest case, a data word taken while an SP1 waits after a flush,
       occurs 13 times.
     - none
     - None. The even and odd CRC states keep the two links apart, as in 2.0.
     - ``make check-packer-compare``, ``make check-packer``
   * - A spill word and its flush, a parity change between two updates, and truncation to headers.
     - none
     - None. The update and its selects are unchanged.
     - ``make check-packer-compare`` (2,696 flushes, 73,196 parity changes, 4,366 truncated
       events), bench
   * - LINK_RST, CORE_RST and ``rst_n`` mid-event. LINK_RST reaches the packer as ``ev_abort`` and
       then ``kill``; CORE_RST raises the datapath clear a cycle ahead of the abort; ``crc_state``
       has no reset and is loaded again at the next link's first word.
     - none
     - None.
     - ``make check-packer-compare`` (62, 48 and 25 cases), ``resets``, ``reset_min`` and
       ``clear_resets`` runs
   * - Unknown values in the CRC. With one unknown data bit, 2.0's serial form gives 32 unknown
       state bits and 2.1 gives the 13 that depend on it, so four-state simulation sees fewer
       unknowns in 2.1. The known bits agree, and 2.1 is never optimistic. The comparison bench
       compares with ``!==`` and would report such a word as a mismatch.
     - low
     - None in the design. In the ``shift`` run both packers give an all-unknown CRC in the 10
       writes made during shift, and these are counted apart.
     - ``make check-packer-compare`` (unknown writes), ``check-xprop``
   * - The masks are computed by a constant function that returns a packed two-dimensional array.
       Synthesis, Verilator, the four-state simulator and the sign-off's reader elaborate it; Icarus
       Verilog 13 does not.
     - low
     - None. Icarus already refuses the packer's concurrent assertions, and no flow step uses it.
     - CI (synthesis, bench, equivalence)
   * - The plan's loop figures came from a unit netlist without wires. Routed, each XNOR stage takes
       0.39 to 0.71 ns against 0.22 to 0.44 ns in that netlist.
     - low
     - The routed layout is the budget. The loop by the kit's 0.1.4 cells has +1.045 ns at
       9.072 ns, slow corner, with seven XOR levels.
     - ``make flow-kit-timing``, sign-off of ``espanola_dcc_110``
   * - The plan called the register-by-register proof RTL against RTL. It pairs the two packers'
       netlists with ``scan_en`` at 0 and ``rst_n`` at 1, and proofs from reset tie each netlist
       to its RTL. Neither held input reaches the update.
     - low
     - The specification states the proof as it runs.
     - ``make check-packer``

Release 3.0: memory self-test
-----------------------------

The memory self-test of release 3.0 (``Memory self-test`` in the specification and in the
interface, with the MBIST registers at 0x18 to 0x1C) was reviewed from the requirements, the whole
specification and interface, the RTL that it builds on (the reset sequencer, the staging control,
the zero-suppression pipeline, the event buffer, the register file, the core, the three SRAM
wrappers and the clock and reset unit), the floorplan script and the kit's SRAM views: datasheets,
Liberty files, Verilog models and LEF. The cases worked were every row of the interface's outcome
table through the reset sequencer as it stands and with the test step that the plan adds,
``A_BIST_EN`` switching on staging port A while the link clock runs, a read under BIST against the
Liberty arcs and the output registers at the pins, the power of the nine macros at 110.22 MHz and
its static drop, the BIST paths across the core at 9.072 ns, the pin edges of the banks and the
staging macros, and the run length, the backgrounds, March C-, the diagnostic, the register map and
the area. A start during traffic, while armed, while busy and in the first cycle after ``rst_n``,
``LINK_RST``, ``CORE_RST`` or a run ends, a register reset or ``rst_n`` during a run and test mode
were found to behave as the table says. So were the switch of port A's clock inside the macro while
the link domain is held in reset, the read arcs with ``BIST_CLK`` on the ``CLK`` net, the run length
and its 17-bit count, the lane pairs of the backgrounds, the fault classes of March C-, the decode
of 0x18 to 0x1C beside ``LINK_ERRORS`` and the hold share. The first five rows were fixed in the plan
before the review. The rows after them are the review's, each with the fix that the plan then took.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The gate proof (``make check-gates``, ``tools/gates.mk``, ``tests/gates/changed_units.py``)
       rejects a file found in one release only and a changed file that is not a proof unit. The
       MBIST RTL, the wrappers, the core, the package and the register file would trip it and stop
       ``make signoff``.
     - high
     - The proof covers the 3.0 RTL, as a 3.0 patch on its 1.1 reference or as the 3.0 RTL with the
       test held idle against 2.1's, keeps every gate that it covered in 2.1 and has a failing
       case.
     - ``make check-gates``, ``make check-gates-case``
   * - A pass shows nothing on its own, because the kit's memory models hold no faults. A stuck
       address-counter bit, a skipped element or a dead compare lane would still pass.
     - high
     - The exact run length in ``MBIST_CYCLES`` and a single-bit diagnostic.
     - the bench's MBIST checks, the own fault check
   * - The cost of the access options is net length at the macro edges, not pins, and staging port
       A's clock needs the macro's own ``A_BIST_EN`` and ``A_BIST_CLK`` or a glitch-free clock mux.
     - medium
     - BIST ports, with ``A_BIST_CLK`` on the core group clock. Net length and congestion are
       measured on the first layout.
     - ``runs/mbist-01.rst``
   * - The MBIST logic may carry the placed utilization out of 56% within one point. About
       23,000 um2 is 0.56 points of the 2,026.08 um core, which takes release 1.3's placed 56.74%
       to about 57.3%.
     - medium
     - The area is counted in the choice. If the band is left, the outline is derived again at
       freeze and the miss of the die-area goal stands in ``signoff/pending``.
     - the layout check in CI, ``runs/mbist-01.rst``
   * - Sign-off's twelve bench runs are all taken, and one full March is tens of thousands of
       cycles.
     - medium
     - The full pass goes to one run, the diagnostics run over short ranges, and
       ``tb/README.rst`` gives each run's cycle budget and time.
     - the bench runs
   * - Software writes ``COEF_ADDR`` 0 and then ``COEF_DATA`` A and B while a run goes on. The
       register file holds a single request and sends a write out at once, since a frame used to
       outlast any wait for the memory, so B's frame replaces the held address and data of A.
       After the run address 1 holds B and A is lost, while the outcome table keeps every
       coefficient written during the test. A ``COEF_CMD`` fetch followed by a ``COEF_DATA`` write
       becomes that write, ``COEF_BUSY`` falls at its end and ``COEF_DATA`` still reads the word
       fetched before. The interface's rule that a write completes before the next frame can
       arrive (310 core cycles against 4 us) fails while the grant waits for a whole run, about 71,700 cycles.
     - high
     - ``COEF_DATA`` and ``COEF_CMD`` writes are ignored while ``MBIST_STATUS.BUSY`` is high,
       ``COEF_ADDR`` does not step, and the outcome table says so. Software loads the coefficients
       after the run, as the test procedure asks.
     - the bench's coefficient writes and fetch during a run
   * - A ``COEF_CMD`` fetch written during a run sets ``request_pending`` in ``zs_pipe``, and the
       macro enable is ``coef_rd_en | request_pending``. With only the grant held, ``A_MEN`` of
       ``u_coef`` stays high until after ``A_BIST_EN`` falls, where the datasheet allows no
       operation with ``MEN`` high in the cycle before and after ``BIST_EN`` changes, and the
       wrapper's assertion fails.
     - medium
     - The test's hold term gates the macro enable as well as the grant, so that ``A_MEN`` is a
       pipeline read or a granted request.
     - the wrappers' ``MEN`` assertions in every bench run
   * - The bank groups are placed in the two bank channels and compare ``bank_q`` at the pins. A
       channel is 90 um, exactly two 20 um halos, whose rows are cut, and two 25 um pin-edge soft
       blockages, so no row in it is open to placement. ``runs/place-03.rst`` records that the
       blockage keeps ``bank_q`` out of the channel, 1.3 ns of buffers from the macro pin. The
       groups would land at the channel mouths, and the 156 BIST nets of a bank pair would run up
       to 784 um along the channel that the blockage keeps for routes.
     - medium
     - Each bank group is placed at its channel's mouth beside ``bank_q``, and its nets run along
       the channel. The congestion at the bank edges on the first layout decides whether rows are
       opened in the channels later.
     - floorplan check (keep-outs), ``runs/mbist-01.rst``
   * - A controller that runs elements 3 and 4 upward, or a polarity bit stuck at 0 in a group
       where it feeds both the written word and the expected word, passes on the kit's fault-free
       models with every flag clear, ``MBIST_CYCLES`` at the stated count and every diagnostic as the
       interface gives it, because the diagnostic inverts the expected word after the shared
       logic. The first loses the address-decoder faults that need the down order (an address that
       also writes a lower one), and with the second, lane 0 holds 0 in every background. The own
       fault check sees them only if it injects those cases, which the plan does not name.
     - medium
     - The chip's bench cannot look inside the chip, so the pins are watched where the test can
       reach them: the own fault check runs the controller and a compare group on a memory model
       of its own and injects an address-decoder fault in each direction, stuck-at 0 and 1 in the
       lowest and highest lane, and a state coupling between lanes j and j XOR 2^k for every k.
     - the bench's MBIST checks, the own fault check, sign-off's mutants
   * - The Memory self-test section of the interface keeps ``MBIST_STATUS.BUSY`` high until the
       link side arms again, and the register notes only until the test has ended, up to 6 link
       and 6 core cycles earlier. A ``START`` written between the two is ignored by the first text
       and runs a second test by the second, since writes are ignored only while ``BUSY`` is high.
     - medium
     - One definition: ``BUSY`` until the test has ended and ``RESET_BUSY`` until the link side has
       armed, in both places, and the outcome of a ``START`` in that interval (a second test in a
       sequence of its own) in the outcome table.
     - a bench case with a ``START`` between the test's end and the arming
   * - With ``FIRST`` 0, ``LAST`` 15 and a diagnostic at ``ADDR`` 100, that address is never read
       and no flag is set, while the interface says the run must end with the macro's flag set and
       names only element 0, an address beyond the macro and a bit beyond the word as exceptions.
       A ``MACRO`` outside ``SELECT`` or of 9 to 15, ``BACKGROUND`` 7 and ``ELEMENT`` 6 or 7 are not
       named either.
     - low
     - The interface says that a diagnostic sets its flag only when its read takes place and lists
       these cases, which set none.
     - the bench's diagnostic cases
   * - The drop estimate sets 80 mW against the sustained run's 40.6 mW, which includes about
       18.8 mW of pad power drawn from the IO supplies (17.1 mW at 100.2 MHz in release 1.2's
       split). The core rail carries about 22 mW in that run and at least 83 mW in the test, 3.8
       times as much, or about 0.8% by the plan's own scaling, not 0.5%. The macros alone go from
       about 3.5 mW to 78 mW, two thirds of it in the east column, so scaling by the total bounds
       nothing, and the Power grid section still counts two workloads.
     - low
     - The estimate is made on the core rail (about 0.8%), and the Power grid section adds the test
       as a third workload with its own activity and the 1.6% limit. ``SELECT`` resets to all
       macros while the measured drop allows it.
     - grid, power and ir checks with the test's activity, ``runs/mbist-01.rst``
   * - The area row of the choice gives the BIST ports the compare groups and pattern gates only.
       The 568 BIST inputs with hold arcs need a delay cell each, about 9,300 um2 at 16.3 um2 a
       cell, against 10,000 um2 for the 576 multiplexers, which would reuse the functional delay
       cells. The two options then cost nearly the same area, and the delay cells add 0.23 points
       of placed utilization beside the logic.
     - low
     - The table counts the delay cells, and the choice rests on the functional paths, which the
       BIST ports leave alone, and on port A's clock. The hold share stays near 3.7%, under 8%.
     - hold share script, the layout check in CI
   * - The farthest BIST pin from the centre, at the east end of ``u_bank0``, lies about 1.6 mm
       away along the routes. Clock to output (0.5 ns), about 1.6 ns of route, the 0.82 ns delay
       cell, the 0.97 ns ``BIST_MEN`` setup, the 0.27 ns uncertainty and 5% derate make about
       4.4 ns of the 9.072 ns, so the controller could drive the pins directly, against the
       plan's reason for the second register.
     - low
     - The specification gives the group register's use, which is to turn a few controller bits
       into the 581 driven pins at the macro edges without 581 nets across the core.
     - none (document); timing of the first layout

Release 3.0: the diagnostic copy and the test's clock gates
------------------------------------------------------------

The first layout of release 3.0 timed the diagnostic's configuration across the core into a bank
group's fail flag in one cycle, and its sustained power rose 7.4% with the test idle
(``runs/mbist-01.rst``). The plan then gave each group a copy of the diagnostic's macro match and
bit, and gated the controller's and groups' clocks between runs (``Diagnostic copy`` and ``Clock
gates of the test`` in the specification), with a gate on staging port A's ``A_BIST_CLK``. That plan
was reviewed from the requirements, the specification, the interface and the kit's SRAM and
clock-gate views, without the RTL. The cases worked were a run's first and last compare against the
gates' enables, a ``START`` before the window opens, while busy, after ``DONE`` with
``RESET_BUSY`` high and in the first cycle after a register reset, ``rst_n``, ``CORE_RST`` and
``LINK_RST`` during a run, shift and capture through the new gates, the copy at a run's first read
for N = 1 and for a late window, diagnostics out of range, and port A's gated clock against the
datasheet's rule on ``BIST_EN`` and the Liberty's setup and hold. The run length of 70 N + 9 cycles,
``DONE``, ``MBIST_CYCLES``, the flags' clear and hold, and capture from scanned flops came out as the
plan gives them. The rows below are the faults found, each with the fix that the plan then took.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - The gate proof's 3.0 reference is the frozen self-test, whose controller loads ``FIRST``
       in every ``IDLE`` cycle and whose groups read ``MBIST_DIAG`` directly. With ``FIRST``
       written from 0 to 5 while idle, the reference's address follows and the gated one holds, so
       the proof fails at that register, or else the new gates stay unproved.
     - medium
     - The reference is the new RTL with its gates taken out, so the proof compares each gate with
       the load conditions of its registers. Registers that follow the controller's output only
       while the gate is open are cut, each with its reason.
     - ``make check-gates``, and ``make check-gates-case`` with ``window`` and ``op_enable`` left
       out of the enables
   * - A copy that loads in every cycle in which its gate is open has no ungated meaning: with
       ``MBIST_DIAG.BIT`` written from 3 to 7 while idle, the gated copy keeps 3 until the next
       start, which breaks the rule that a gated register holds what it would hold ungated.
     - medium
     - The copy loads with ``clear``, the accepted ``START``, and holds. That load condition lies
       behind the gate, and it matches the register file's lock on ``MBIST_DIAG`` while ``BUSY``.
     - ``make check-gates`` (the copy is proved, not cut), the bench's diagnostic runs
   * - The gate on ``A_BIST_CLK`` saves nothing. With ``A_BIST_MEN``, ``A_BIST_WEN`` and
       ``A_BIST_REN`` low the pin draws no internal power in the Liberty, while the idle gate
       draws about 0.02 pJ a cycle, and port A's clock tree would end on a single pin.
     - low
     - The gate is dropped. The Liberty's real charge between runs is an edge with ``MEN`` low and
       ``WEN`` or ``REN`` high (about 0.5 pJ), which the test's controls caused, so the BIST write
       and read enables rest low between runs (``BIST port controls between runs``).
     - sign-off's power check on the layout of release 3.0
   * - The gate on ``A_BIST_CLK`` has its test enable tied low and its enable held low in test
       mode, so scan can neither open nor observe it.
     - low
     - Dropped with the gate.
     - none (no such gate)
   * - The text says the group's clock runs from the accepted ``START`` on, while the gate passes
       the ``clear`` edge and then stays closed until ``op_enable`` rises, up to a whole register
       reset later. The copy's argument rested on that, the distance to the register file was
       given as 1.6 mm where it is about 2 mm of route, and ``BUSY`` was said to start a cycle
       after the start where the interface says the start's write cycle.
     - low
     - The copy's argument rests on the register file's lock and the load at ``clear``, the
       distance is about 2 mm, and the text no longer redefines ``BUSY``.
     - none (document)
   * - ``op_enable`` is not defined against ``BIST_EN``. Were it to rise with the first operation,
       ``BIST_EN`` and the first ``BIST_MEN`` would reach the pins at one edge, which the datasheet
       forbids.
     - low
     - The plan defines ``op_enable`` as the controller's enable, raised when the run enters
       ``ENTER``, and gives a cycle table of the last operation to ``DONE`` against the gate.
     - the wrappers' assertions on ``BIST_EN`` in the bench and the fault check, the groups'
       assertion that every compare falls on an edge the gate passes

Release 3.1: repairs of release 3.0
-----------------------------------

Three faults of release 3.0 were shown at the ports or in the RTL's structure, each with the case
below. Each repair follows its cause wherever that cause occurs, and the interface states the rule
that the repair meets.

.. list-table::
   :header-rows: 1
   :widths: 40 8 32 20

   * - failing case
     - severity
     - fix
     - covered by
   * - ``LINK_TIMEOUT`` written from 2048 to 300 while triggers arrive at 200 kHz: five bits change
       on one core edge and reach ``trig_ctl`` over separate routes bounded only to one core
       period, so a trigger accepted inside that spread can load a mix such as 0 (every slot of the
       event closed late) or 2,348 (above the 2,140 that keeps 200 kHz). The crossing was listed
       as static on a reason that no document stated.
     - high
     - The register file flips a toggle with each write, and the link side loads a copy of the held
       word once the toggle has passed a two-stage synchronizer. The copy is reset by ``rst_n``
       alone, and each slot keeps the value that it took at its trigger. The crossing is listed as
       qualified.
     - sign-off's crossings check without the static entry (fails on release 3.0, passes on 3.1),
       ``test=links`` with ``LINK_TIMEOUT`` written in traffic, ``make check-gates``
   * - A 48-bit ``STATUS`` read whose ``spi_cs_n`` falls while ``rst_n`` is low, with ``rst_n``
       rising between rising ``spi_sclk`` edges 1 and 2: the frame reset, ``rst_n`` and not
       ``spi_cs_n``, releases in mid-frame, and the rest of the frame is taken as a write of 0 to
       ``COEF_DATA`` (one edge earlier, to ``TRUNC_ON``).
     - high
     - ``frame_blocked`` in ``u_clk_rst`` is set on a core edge that sees ``rst_n`` and ``spi_cs_n``
       low and cleared while ``spi_cs_n`` is high, and holds the frame logic in reset, so a frame
       open during the reset is ignored to its end.
     - ``test=spi`` (frames opened under ``rst_n``, released after each rising edge), the
       four-state check, sign-off's crossings check
   * - ``TRUNC_OFF`` 4096, ``TRUNC_ON`` 127 and ``DESC_MIN`` 0: an event of 128 words sets
       truncation, and the end condition (occupancy below ``TRUNC_OFF``) holds in the next cycle,
       so the next event, checked five cycles later, is stored whole. The RTL's assertion excused
       every cycle with the end condition and so checked less than the rule.
     - medium
     - Truncation ends only with the occupancy below both thresholds, which leaves every pair with
       ``TRUNC_OFF`` at or below ``TRUNC_ON`` as it was. The assertion checks the 4-cycle rule
       against the interface's end condition, not the RTL's.
     - ``test=truncation`` and the sustained run with ``TRUNC_ON`` below ``TRUNC_OFF`` in
       ``test=mixed``, the model's unit test
