gates-equiv-01: the functional clock gates against release 1.1
===============================================================

Release 1.2 put 84 functional clock gates into the RTL of release 1.1 and took out the load
enables that a gate made redundant. This run proves the working tree's RTL (1.2) equal to the RTL
of commit a4e03d7 (1.1) with each gate read as the load enable of the flops it clocks, so that a
gate that misses a load condition fails the proof. It is ``make check-gates``, output in
``build/gates/proof``, on the working tree of release 1.3 whose ``rtl/`` is still 1.2's.

The proof goes unit by unit. Only eight unit files differ between the releases, and the core
differs by the ``scan_en`` connections of those units alone, which ``tests/gates/changed_units.py``
checks first. It fails on any other changed file and on a unit parameter that differs from the
chip's (``DESC_ENTRIES`` = 48 for ``evbuf`` and ``regfile``). ``link_rx`` never reads its ``LINK``
parameter, so one proof covers the eight links, and one ``stage_ctl`` proof covers the four
staging buffers. Synthesis builds each unit of both releases alone, with registers kept by name
and polarity and every gate wrapper kept.

How a gate is read
------------------

The equivalence checker reads a kit clock gate either as its cell or as the enable of the flops it
clocks. Read as a cell, the gate's latch is a register of the gated design with no partner in the
ungated one, and a register-by-register comparison ended undecided on a one-register test made by
hand. Read as an enable, a gate whose enable covers every load passes, and one without a load term
fails at that register's data pin with the gate named as the suspect. ``scan_en`` is held low in
every proof, so each gate's test enable is off and the gate stands for its functional enable alone.

Each unit gets four proofs:

============  ==============  ==============  ==========================================
proof         golden          candidate       claim
============  ==============  ==============  ==========================================
registers     1.1 netlist     1.2 netlist     register by register, resets held off
from_reset    1.1 RTL         1.2 netlist     every output from a reset
netlist_1.1   1.1 RTL         1.1 netlist     the netlist is its RTL
netlist_1.2   1.2 RTL         1.2 netlist     the netlist is its RTL
============  ==============  ==============  ==========================================

The register-by-register proof holds the unit's resets inactive. Every gate of a register with a
reset is also open while that reset is asserted, and with the clear asserted the comparison of data
pins sees 1.2's link word load where 1.1's holds, a difference that the clear overrides. The
from-reset proof covers the reset values and the cycles around the reset. The register-by-register
proof compares the two netlists rather than 1.1's RTL, because registers that reset to 1 are stored
inverted in a netlist and the RTL's reads past the end of ``desc_store`` and the slot arrays give
open bits, and either stops a pairing of registers against the RTL. Synthesis appends the kind of
cell to a register's name (``word[0]$_DFFE_PN0P_`` in 1.1, ``word[0]$_DFF_PN0_`` behind 1.2's
gate), so ``tests/gates/prepare_unit.py`` strips that suffix in both copies before the registers
are paired by name.

Result
------

All 32 proofs pass. Three runs of ``make check-gates`` took 7.1 to 7.5 s of wall time each, with
24 s of CPU in four processes of one thread, on a shared machine with a load of 4.5. No single
proof took more than 3 s (``packer``, from reset).

==========  =========  ==========  ===========  ===========  ======================================
unit        registers  from_reset  netlist_1.1  netlist_1.2  gates proved register by register
==========  =========  ==========  ===========  ===========  ======================================
evbuf       equal      equal       equal        equal        48 of 53 (every ``u_gate_desc``)
event_seq   equal      equal       equal        equal        1 of 3 (``u_gate_status``)
framer      equal      equal       equal        equal        2 of 2
link_rx     equal      equal       equal        equal        2 of 2, so 16 of 16 in the chip
packer      equal      equal       equal        equal        2 of 2
regfile     equal      equal       equal        equal        3 of 3
stage_ctl   equal      equal       equal        equal        0 of 1, so 0 of 4 in the chip
trig_ctl    equal      equal       equal        equal        1 of 1
==========  =========  ==========  ===========  ===========  ======================================

In the chip that is 73 of the 84 gates. The other 11 gates are the five banks that 1.1 loaded in
every cycle, which are cut from the proof as below.

What stays unproven
-------------------

Five registers load in fewer cycles than in 1.1, where they loaded in every cycle, so they are not
equal to 1.1's register by register, and the gates in front of them miss load conditions by
design. ``tests/gates/cuts.tsv`` lists them with the reason, and ``prepare_unit.py`` turns each
into an input of both designs (864 bits in all), so the proofs take the two copies as equal where
they are read and no longer compare what they load.

============================  =====  ===================  ==========================================
register                      bits   gates                why it holds at the ports
============================  =====  ===================  ==========================================
``event_seq.cm_shift``        160    ``u_gate_cm``        read only by ``cm_load`` in event cycle 8
``event_seq.header_shift``    256    ``u_gate_header``    read only by the packer at ``ev_start``
``evbuf.bank_q``              256    ``u_gate_bank``, 4   the macro holds its output between reads
``evbuf.rd_data``             64     ``u_gate_read``      read only by the framer with ``rd_valid``
``stage_ctl.rd_data``         4x32   ``u_gate_rd``, 4     the macro holds its output between reads
============================  =====  ===================  ==========================================

``stage_ctl.rd_pending`` (one flop in each of the four staging buffers) is new in 1.2 and has no
counterpart. It drives only the enable of ``u_gate_rd``, so once ``rd_data`` is cut it reads into
nothing and drops out of the proofs, and it stays unproven with it.

With nothing cut (``make gates-proof GATES_CUTS=/dev/null GATES_OUT=build/gates/uncut``, 17 s)
the proofs fail at exactly these registers, which shows that the cut hides nothing else:

===========  =====================================================================================
unit         registers proof with nothing cut
===========  =====================================================================================
evbuf        differs at 320 bits, ``rd_data`` (64) and ``bank_q`` (256)
event_seq    differs at 416 bits, ``cm_shift`` (160) and ``header_shift`` (256)
stage_ctl    differs at ``rd_data`` (32 bits), and ``rd_pending`` has no partner
===========  =====================================================================================

The from-reset proofs fail at the same bits, because each of these registers is read outside its
unit or drives its unit's output. Their equality at the chip's ports rests on conditions of other
units, and for ``bank_q`` and ``stage_ctl.rd_data`` on the macro's read behaviour, which the
checker does not see, since it compares macros at their pins. A proof of the whole chip was tried
by hand with four threads, 1.1's RTL against 1.2's netlist from a reset: it ended undecided after
472 s with no relation found between the registers, and after 459 s with the cuts above. The
register-by-register proof of the whole chip ends undecided at once, since ``rd_pending`` has no
partner. These five registers therefore stay covered only by the testbench, which compares every
port with the reference in every run. A proof of them would need a model of each macro's read port
and a proof over the units that read them.

Three things are not judged by these proofs. The reset terms of the gate enables are not, since
the checker applies a clear at once: ``link_rx`` with ``!rst_n`` taken out of ``word_load`` still
passed (``build/gates/noreset``, by hand), and the term matters only to a simulation that starts
in reset. Glitches on clocks and resets are not, and rest on the gate cell and the timer's
clock-gating checks. Shift and capture are not, since ``scan_en`` is held low.

The failing case
----------------

``tests/cases/gate_enable_missed.patch`` takes ``ev_dropped`` out of ``regfile``'s
``counts_load``, so the gate of the event counters misses the load of ``DROPPED``.
``make check-gates-case`` applies it to a copy of ``rtl/`` in ``build/gates/case`` and runs the same
proof, which must fail at ``dropped_count`` in ``regfile`` alone. The same target then gives the
change check a unit list without ``regfile``, which it must refuse because ``regfile`` changed. Both
failed as they must, in 8.5 s for the target:

==========  ==========  =================================================================
unit        proof       result
==========  ==========  =================================================================
regfile     registers   differs at the 32 data pins of ``dropped_count``, gate suspected
regfile     from_reset  differs at the same 32 bits of ``dropped_count``
others      all         equal
change      check       refused, ``regfile changed and is no unit of the proof``
==========  ==========  =================================================================

A gate opened too wide fails as well: ``packer``'s context gate on ``ev_start`` alone, without
``!event_open``, differed at 302 bits of the event context (``build/gates/wide``, by hand).

==========================================  ======================  ==========================
gates judged                                 before this run         after
==========================================  ======================  ==========================
register by register, against 1.1            none                    73 of 84
at the ports, by the testbench               84                      84
==========================================  ======================  ==========================
