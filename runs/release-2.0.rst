release-2.0: the 110.22 MHz speed grade, signed off at both core clocks on one GDS
===================================================================================

Release 2.0 is commit e483e2c: the 1.4 function and testbench, one layout built with the
110.22 MHz constraints and signed off at 110.22 MHz and at 100.2 MHz, hand-off views of each grade,
and the flow timed with the Liberty files that sign-off reads (``runs/speed-02.rst``). Its run,
``rel20``, started from a clean clone of that commit with an empty ``HOME`` and an empty
``build/``, with the locked folder beside the clone as CI has it, and ran in turn:

1. ``bash .ci/run``, which runs ``make ci``,
2. ``make signoff SIGNOFF_BARS=--release``: the flow to GDS with 8 threads, the whole ``signoff run
   signoff/espanola_dcc.toml --release`` and ``signoff run signoff/espanola_dcc_110.toml
   --release``, the shift workload's ``--only grid,power,ir`` run at its own power, the project's
   own checks on the routed design and the gate proof with its case,
3. ``make views``, the hand-off views of both grades with their checks.

Every step ended with exit status 0: ``.ci/run`` from 22:18 to 22:37 (19 minutes), ``make signoff``
to 23:22 (45 minutes, the flow from synthesis included) and ``make views`` in 51 seconds, 65 minutes
in all. Both whole sign-offs printed ``SIGNOFF PASS`` with ``--release``, 30 checks passed each
(frozen, rebuilt, levels and faults not applicable). The shift workload's grid, power and ir
passed, and every own check and the views' checks passed.

The final DEF and GDS have the same sha256 as those of the working build of runs align-b, sig26,
extra26 and antenna26::

    d1f2fffa91d7de97b3ced4ad2f9dc326c4ed938ae0cb23e5c5bed6369bbe5957  build/flow/final/espanola_dcc.def
    136e2abf4a1badd5f2ad6f401c4aefb3010f8c840b82556877c0beb3d43e3252  build/flow/final/espanola_dcc.gds

Excerpt of the sign-off reports
-------------------------------

The 100.2 MHz configuration::

    PASS  slack        57 of 57 items passed, 397 s
    PASS  bench        17 of 17 items passed, 395 s
    PASS  coverage     3 of 3 items passed, 505 s
    PASS  lvs          27 of 27 items passed, 749 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  drc          3 of 3 items passed, 788 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  power        5 of 5 items passed, 802 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... synth_cells=22926 die_area_um2=7.5726e+06 core_area_um2=4.105e+06
      cell_area_um2=6.2589e+05 power_mw=37.859 period_ns=9.98 setup_slack_ns=0.3029 hold_slack_ns=0.10611 ...
    SIGNOFF PASS espanola_dcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 110.22 MHz configuration::

    PASS  slack        57 of 57 items passed, 421 s
    PASS  bench        17 of 17 items passed, 616 s
    PASS  drc          3 of 3 items passed, 842 s
    PASS  lvs          27 of 27 items passed, 842 s
    PASS  power        5 of 5 items passed, 858 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  ir           2 of 2 items passed, 899 s
    PASS  gatesim      24 of 24 items passed, 900 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=6.2589e+05 power_mw=40.553 period_ns=9.072 setup_slack_ns=0.24452
      hold_slack_ns=0.10611 ...
    SIGNOFF PASS espanola_dcc_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each run with the figures that run sig26 wrote on the same design, and
all 21 agree in each.

The shift workload, the own checks and the gate proof::

    figures: power_mw=20.405            (shift, ir 0.151% VDD, 0.116% VSS)
    CHAINS PASS
    lengths 363 to 364 (0.3% apart), 2186 shifts a chain, 116752 scan-out samples and 5 loads compared
    SCAN PASS
    XPROP PASS                          RTL
    XPROP PASS                          final netlist, spare cells included
    clock skew: clk_core at slow, 4399 sinks, ... spread 0.375 ns
    clock skew: clk_core at fast, 4399 sinks, ... spread 0.161 ns
    FIGURE hold_buffer_share_pct 2.70
    FIGURE utilization_pct 57.59
    gate proof PASSED

Each own check's failing case failed as it must (skew 0.800 ns, hold share 23.91%, utilization
76.67%, the gate proof of the case with a missed enable).

Decks on the 2.0 GDS
--------------------

The release bars leave the kit's extra DRC rules out at this size, so they ran on sig26's GDS, the
same file, with two antenna decks:

======================================================  =================  =======  =======
run                                                     rules              markers  time
======================================================  =================  =======  =======
extra26: ``signoff run ... -D decks=extra --only drc``  863 KLayout rules  0        1,431 s
antenna26: the kit's runner, ``--antenna_only``         the antenna deck   0        544 s
strict26: a stricter copy of the antenna deck           the antenna deck   0        585 s
======================================================  =================  =======  =======

strict26 ran a copy of the kit's ``antenna.drc`` in which a diode no longer sets a net's
``has_diode`` flag and a net with a diode of over 0.16 um2 gets no ratio, made and run by::

    D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
    klayout -b -r strict.drc -rd input=GDS -rd topcell=espanola_dcc -rd report=antenna.lyrdb

extra26 noted, as every run of these rules did, 876 markers inside the bond pads' and I/O cells'
black boxes, where a bond pad meets its cell, which sign-off does not count. extra26 and the
release run shared the machine, so its time is longer than extra23's 1,263 s.

Views
-----

``make views`` wrote the views of both grades into ``build/flow/views``, stamped with layout
d1f2fffa... and commit e483e2c. The timing models are ``espanola_dcc_100_<corner>.lib`` and
``espanola_dcc_110_<corner>.lib`` for slow, typical and fast, and the functional SDCs
``espanola_dcc_100_func.sdc`` (9.98 ns) and ``espanola_dcc_110_func.sdc`` (9.072 ns), each with a
first line that says it was generated from ``constraints/func.sdc``. The shift and capture SDCs,
LEF, netlist, SPEF per corner, GDS, pinout, scan description and spare list serve both grades.
Their checks passed: the ports of the six Liberty views and the LEF against the netlist, the scan
shift of the views' netlist, the spare list, and each SDC read alone in the open timer with the
views' netlist and slow SPEF and without ``CORE_PERIOD`` in the environment::

    sdc check: espanola_dcc_100_func.sdc passed     worst slack max 1.125, min 0.362
    sdc check: espanola_dcc_110_func.sdc passed     worst slack max 0.245, min 0.362
    sdc check: espanola_dcc_shift.sdc passed        worst slack max 0.303, min 0.346
    sdc check: espanola_dcc_capture.sdc passed      worst slack max 0.854, min 0.346

The check's cases failed as they must: the plain ``constraints/func.sdc`` (``can't read
"::env(CORE_PERIOD)"``) and the 110.22 MHz SDC held to the 100.2 MHz period. These slacks are the
views' own check at the slow corner only, and they agree with sign-off's.

Open or weak
------------

- By the kit's revision 0.1.4 of the cells, which sign-off does not read, the CRC loop is 0.232 ns
  short of 110.22 MHz at the slow corner (``runs/speed-02.rst``).
- The 110.22 MHz grade is not screened at speed by scan, since capture runs from the 100 MHz test
  clock at both grades.
- Power is computed at the typical corner only.
- The timing models were checked for their ports only, not read back into a timer against the
  flat design.
