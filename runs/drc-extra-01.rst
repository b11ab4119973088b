Extra DRC rules and antenna deck on the 1.2 GDS
===============================================

The release bars leave the kit's extra DRC rules out on a design of over 10,000 cells. Before the
1.3 layout existed, they were run once on the final GDS of release 1.2 (seal ring, fill and bond
pads, sha256 0632ad84...), to find any marker whose cause lies in the flow while there was still
time to fix it. The decks are chosen by a configuration variable, so the run has its own out folder
and leaves the main configuration unchanged::

    signoff run signoff/espanola_dcc.toml -D decks=extra -D layout=build/r12final \
        --only drc --out build/signoff/extra12

``build/r12final`` holds a copy of the 1.2 build's final DEF and GDS. The report::

    PASS  drc          3 of 3 items passed, 1531 s
      deck: ran 863 KLayout rules, density
      note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The release run of 1.2 ran 591 rules in 1,098 s, so the extra set adds 272 rules. It runs in six
parts beside the main decks, and the longest part took 1,187 s. No marker was found, so nothing in
the flow changed. The 876 markers that are not counted are the kit's own bond pad against its own
I/O cell, the same as in every release run.

The kit has one antenna deck, which its DRC runner reads with ``--antenna_only``. The sign-off's
drc check leaves antennas aside and judges them on the routed wires instead (the antenna check), so
nothing in the sign-off runs that deck. It was run once by the kit's runner on the same GDS::

    $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
        --path=build/r12final/espanola_dcc.gds --topcell=espanola_dcc --antenna_only

    KLayout DRC Check Passed: No DRC violations detected in the layout.
    Total DRC Run time: 594.33 seconds

=====================================  ========  ===========  ========
run                                    rules     markers      time
=====================================  ========  ===========  ========
main and density (rel12)               591       0            1,098 s
main, density and extra (extra12)      863       0            1,531 s
kit antenna deck                       antenna   0            594 s
=====================================  ========  ===========  ========

Both were run again on the final GDS of release 1.3 (sha256 91aaceee..., with the spare cells),
the first with ``-D layout=build/r13final --out build/signoff/extra13``::

    PASS  drc          3 of 3 items passed, 1603 s
      deck: ran 863 KLayout rules, density

    KLayout DRC Check Passed: No DRC violations detected in the layout.
    Total DRC Run time: 648.09 seconds

=====================================  ========  ===========  ========
run on the 1.3 GDS                     rules     markers      time
=====================================  ========  ===========  ========
main, density and extra (extra13)      863       0            1,603 s
kit antenna deck (antenna13)           antenna   0            648 s
=====================================  ========  ===========  ========

The release run rel13 rebuilt that GDS from a clean clone with the same sha256
(``release-1.3.rst``), so the GDS that passed is the release GDS. The two runs shared the machine
with a whole sign-off, which explains their longer times.
