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

What the release changes
------------------------

Release 2.0 carries the 1.4 RTL and testbench, in which the data-loss flags and ``ID`` 0xDCC00003
are plain RTL, and adds a second speed grade. Its core clock runs at 110.22 MHz, 11/4 of the
40.08 MHz bunch-crossing clock, with ``out_clk`` at 55.11 MHz, beside the 100.2 MHz part. Function,
registers, pinout, package, die and pads are unchanged (``doc/spec.rst``, Speed grades). One
layout, built with the 110.22 MHz constraints, is signed off at both core clocks.

- The functional constraints read the core period from ``CORE_PERIOD``, so one SDC per mode serves
  both grades. ``signoff/espanola_dcc_110.toml`` includes the locked 110.22 MHz limits and reads
  ``design_110.json`` (``clk_core`` 9.072 ns), and shares its layout part with
  ``signoff/espanola_dcc.toml``. ``make signoff`` signs the layout off with both configurations.
- The hand-off views carry a functional SDC and timing models for each grade (Views below). The
  functional SDC has the period written in, and the views' check reads each SDC alone, without
  ``CORE_PERIOD``, and fails on the plain source.
- The flow reads the Liberty files that sign-off reads (``flow/liberty.tcl``), repairs setup and
  hold in every mode at the slow, typical and fast corners, and times its routed repairs on the
  extraction scaled per corner as sign-off scales it. Its final timer now gives sign-off's setup
  slack at every endpoint. Before, it read the packer's CRC loop 0.435 ns slower, from the kit's
  later revision of the cells (``runs/speed-02.rst``).
- The testbench derives every wait from the core period and the link clock, and every run passes at
  9.98 ns and at 9.072 ns. The bench is held as it stands.
- Each scan-in passes an AND with ``scan_en`` before its chain, so it reaches no register outside
  shift (``runs/speed-01.rst``). The plan needs no RTL change, and its review's seven faults, all in
  documents, are fixed there (``doc/design_review.rst``, Speed grade 110.22 MHz).

The commits after e483e2c up to release 2.1 change only its records and documents.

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

Targets and results
-------------------

Every figure comes from the release run rel20, whose figures equal sig26's, unless the run column
names another. Power is computed at the typical corner only and is an estimate.

+---------------------+---------------------+-----------------------------+-------------+--------------+
| target              | limit               | 100.2 MHz                   | 110.22 MHz  | run          |
+=====================+=====================+=============================+=============+==============+
| SIGNOFF PASS with   | every check         | 30 passed                   | 30 passed   | rel20        |
| the release bars    |                     |                             |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| function: bench,    | every run           | 17 of 17 bench items;       | 17 of 17;   | rel20        |
| gate-level runs,    |                     | gatesim 24 of 24            | gatesim 24  |              |
| rtl, equiv          |                     |                             | of 24       |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| coverage, lines and | at least 90%        | 99.8%, 99.8%                | 100%, 100%  | rel20        |
| branches            |                     |                             |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| mutants, all and    | 85% of 30, 70% of   | 29 of 30, 19 of 20          | 29 of 30,   | rel20        |
| control             | 20                  |                             | 19 of 20    |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| event, first        | at most 330 core    | 316                         | 316         | rel20        |
| staging read to     | cycles              |                             |             |              |
| last buffer write   |                     |                             |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| setup, func, shift  | no negative slack   | +0.303 ns (shift, bank      | +0.245 ns   | rel20        |
| and capture, every  |                     | read)                       | (func, CRC  |              |
| corner              |                     |                             | loop)       |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| hold, every mode    | no negative slack   | +0.106 ns                   | +0.106 ns   | rel20        |
| and corner          |                     |                             |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| sustained           | at most 46.3 mW at  | 37.86 mW                    | 40.55 mW    | rel20        |
| workload's power    | 100.2 MHz (release  |                             |             |              |
|                     | 1.2 goal)           |                             |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| static IR drop,     | at most 1.6% at its | 0.216% (2.59 mV)            | 0.231%      | rel20        |
| sustained run       | power               |                             | (2.77 mV)   |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| static IR drop,     | at most 1.6% at its | 0.151% (1.81 mV) at 20.4 mW | same layout | rel20        |
| shift workload      | power               |                             | and test    |              |
|                     |                     |                             | clock       |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| core-domain skew,   | at most 0.6 ns      | 0.375 ns at slow, 0.161 ns  | same layout | rel20 own    |
| func                |                     | at fast                     |             | checks       |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| hold buffers        | under 8% of cell    | 2.70%                       | same layout | rel20 own    |
|                     | area                |                             |             | checks       |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| utilization, placed | 56% placed, at most | 57.59% routed               | same layout | rel20        |
| cells and macros    | 60% routed          |                             |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| scan                | 16 chains within    | 363 to 364, shift           | same layout | rel20 own    |
|                     | 5%, four groups     | simulation passes           |             | checks       |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| four-state check,   | no unknown after    | pass                        | same        | rel20 own    |
| RTL and netlists    | reset               |                             |             | checks       |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| DRC with seal ring, | clean, no waiver    | DRC 0, LVS clean            | DRC 0, LVS  | rel20        |
| fill and bond pads, |                     |                             | clean       |              |
| and LVS             |                     |                             |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| the kit's extra DRC | clean               | 863 rules, 0 markers;       | same GDS    | extra26,     |
| rules and antenna   |                     | antenna and stricter        |             | antenna26,   |
| decks               |                     | antenna deck 0 markers      |             | strict26     |
+---------------------+---------------------+-----------------------------+-------------+--------------+
| die area            | at most 7.6362 mm2  | 7.5726 mm2 (2,751.84 um     | same        | rel20        |
|                     |                     | square)                     |             |              |
+---------------------+---------------------+-----------------------------+-------------+--------------+

Status at release
-----------------

Both configurations are signed off on the release layout, and ``signoff/pending`` is empty. Open or
weak, none of them a sign-off miss:

- The thinnest classes at 110.22 MHz are the packer's CRC loop (+0.245 ns), the bank reads
  (+0.288 ns) and the output registers (+0.335 ns against a 0.527 ns lag window). The CRC loop and
  the bank reads gave up 0.15 and 0.11 ns against sig23, which the flow had bought by repairing
  against the kit's slower revision of the cells.
- By the kit's revision 0.1.4 of the cells, which sign-off does not read, the CRC loop is 0.232 ns
  short of 110.22 MHz at the slow corner, and meets 100.2 MHz with +0.649 ns
  (``runs/speed-02.rst``).
- Scan capture runs from the 100 MHz test clock at both grades, so the 110.22 MHz grade is not
  screened at speed by scan (``doc/integration.rst``, Speed grade 110.22 MHz).
- The flow's estimates before routing are not scaled by corner. A setup margin of 0.25 ns stands
  in.
- At 9.072 ns a placed link edge in the bench sits only 0.56 ns from a core edge, and whether
  ``LINK_RST`` lands inside the dropped event's channels in ``full`` is set by timing and not seen
  at the ports (``tb/README.rst``). The threshold-write timing is documented from the RTL, and no
  bench run checks its exact cycles.
- Power is computed at the typical corner only, and the timing models were checked for their
  ports only, not read back into a timer against the flat design.
- The gate proof's reference is release 1.1's RTL with the 1.4 register-map patch
  (``tests/gates/flags_1.4.patch``) applied.
