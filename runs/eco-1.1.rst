eco-1.1: the statistics clear as a functional ECO on 1.0's layout
=================================================================

Release 1.1 adds ``CTRL.CNT_CLR`` and changes ``ID`` to 0xDCC00002 (``eco/rtl.patch``). The change
is carried as an all-layer ECO on release 1.0's final database, because 1.0 has no spare cells.
``make eco-final`` copies the project to ``build/eco/project``, applies the patches there,
synthesizes the patched RTL as the flow synthesizes 1.0 and runs three stages on 1.0's
``12_finish.odb``:

#. ``eco/cone_patch.py`` finds the endpoints whose next state differs between 1.0's final netlist and
   the new one, copies their fan-in cones from the new netlist down to nets that 1.0 already builds
   the same way, and lists the gates of 1.0 that are then left without loads.
#. ``eco/functional_eco.tcl`` removes the fill, applies the lists, places each new cell at the middle
   of its neighbours and legalizes it with every 1.0 cell locked, repairs the electrical limits and
   timing of the new cells alone on placement estimates, destroys the wires of every net whose pins
   changed and routes them, with antenna repair.
#. ``eco/eco_repair.tcl`` times the patch on its own extraction and mends the patch's cells to a
   setup margin of 0.3 ns, with 1.0's cells and nets held.

The flow's finishing stage then places fill, and the GDS gets the seal ring, bond pads and the kit's
fill as in 1.0. Each run below started from the same rebuild of 1.0 (final DEF sha256
f6921569a8e6..., GDS 76d8f740c687..., setup +0.16614 ns and hold +0.13701 ns as release 1.0).

Attempts
--------

eco-a1. The patch stage routed the port nets, which the finishing stage of 1.0 had turned back
into plain signal nets. Sign-off's extraction then stopped on every corner::

    error run: openroad exited with 1: [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.

The stage now marks the port nets special again before it routes, as they are in 1.0's flow up to
the finishing stage.

eco-a2. The first routed patch missed setup::

    fail setup/func/slow_1p08V_125C: -0.49253 ns (at least 0), u_core.u_regs.refused_count[1]$_DFFE_PN0P_/Q
         to u_core.u_regs.refused_count[31]$_DFFE_PN0P_/D; 5 of 11922 endpoints miss, by 1.17 ns in all

The path is the new netlist's ripple incrementer of ``TRIG_REFUSED``, copied with the synthesizer's
smallest cells, 30 gates long. The placement estimates had read this path with margin, so nothing
was repaired. The repair stage on the extracted wires was added.

eco-a3. With the repair aimed at 0 ns, the repair read +0.025 ns and sign-off -0.11027 ns on
``dropped_count[31]``, after the resized cells' nets were routed again. The repair now aims at a
margin of 0.3 ns. 1.0's own paths under that margin are held and stay as they are.

eco-a4. With the repair margin, timing (setup +0.151 ns), frozen, DRC, LVS and the other layout
checks passed, and power and IR waited for the bench patch, but sign-off's equivalence checks
failed on one register::

    fail registers: 1 of 5676 registers' next states differ from the synthesised netlist: u_core.u_regs.refused_count[26]
    fail registers: 1 of 5676 registers' next states differ from the RTL: u_core.u_regs.refused_count[26]

The cone copy had then matched nets by their values on 32,768 random patterns. A net of the new
incrementer agreed with 1.0's ``refused_count[26]`` on every pattern and differs from it only where
the clear and a carry into bit 26 meet, which no practical number of random patterns reaches; a
second pattern set showed the difference. Nets are now matched only where both netlists build them
from the same sources through the same cell functions, with buffers and inverter pairs looked
through. The copy grew from 1,360 to 1,664 cells and the sweep from 642 to 937 gates.

eco-a5. The patch with structural matching passed equiv, rtl, frozen and slack, and on a second run
size, structure, crossings, placement, macros, grid, routing, antenna, parasitics, electrical,
corners, constrained, clocks, exceptions and sdc. The bench, power and IR checks waited for the bench
patch, which the 1.0 bench lacks (it reads ``ID`` as 0xDCC00001).

The patch
---------

=====================================  ==========  ================================================
item                                   eco-a5      from
=====================================  ==========  ================================================
endpoints changed                      332         330 counter and ``cycles_max`` bits, ``spi_rdata[1:0]``
cells copied from the new netlist      1,664       ``cone_patch.json``
gates of 1.0 removed                   937         ``cone_patch.json``, and the frozen check's list
cells added by repair                  24          placement-estimate repair (buffers)
cells resized by the timing repair     18          the patch's own cells
frozen: cells_added                    1,688       bound 1,830 (1,664 and a tenth)
frozen: cells_removed                  937         bound 937
frozen: cells_moved, cells_resized     0, 0        bound 0
frozen: nets_rerouted                  3,396       bound 3,971 (3,177 touched nets and a quarter)
=====================================  ==========  ================================================

The touched nets are those on the pins of the copied and removed cells and of the moved register
inputs (3,177 in the netlists, 2,264 of them left in the database once the dead nets are gone). The
router rerouted about 1,100 neighbouring nets beside them.

A metal-only version of this change would have needed spare cells placed in 1.0 for every cell of
the copy: 1,664 gates of 25 kinds (mostly o21ai, inv, a221oi, nor2, nand2 and a21oi), or, with a
hand-made patch that masks each register's next state with the clear, about 340 two-input gates and
a buffer tree for the clear, next to the 330 counter bits in the register file and the packer. 1.0
has no spare cells, so every layer changes.

Margins
-------

Worst slack from sign-off's reports (``scripts/margin_table.py`` on the path reports of each run),
with the scan-data paths (ending on SCD, SCE or a lockup latch) apart from the functional ones. The
reports hold the five worst paths of each path group, so a class that none of them reaches is
shown as not reported. 1.0 is the rebuild above, timed by ``signoff run ... --only slack``.

See ``runs/release-1.1.rst`` for the table of the release run.
