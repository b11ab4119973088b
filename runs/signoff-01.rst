signoff-01: first whole sign-off run
====================================

The first whole run of ``signoff run signoff/espanola_dcc.toml`` read the layout that the flow built
at commit 41e0314 (DEF 06:56, GDS 06:59) and ended SIGNOFF FAIL with 21 checks passed. Functional
mode met setup and hold at every corner. These checks failed:

===========  ==================================================================================
check        report lines and cause
===========  ==================================================================================
slack        ``output_setup/shift/slow -4.1172 ns ... out_d[12]``, ``output_setup/capture/slow
             -2.1561 ns``: every out_d path carried eight ``sg13g2_dlygate4sd3_1`` (5.0 ns at
             slow). The flow had repaired the hold of out_d against the forwarded clk_out with
             both corners loaded, so the slow latency of the generated clock met the fast data.
             ``hold/shift/slow -1.4316 ns, lnk_d[4] to ...rd_data[3]/SCD``: the scan-in ports had
             no hold repair, because repair saw only the functional constraints.
sdc          ``input_delay/func: lnk_d[0] ... [1.909, 7.509] ns against the pin edge``: at pads the
             port budgets count from the clock's edge at its pin, and the constraints had taken
             them from the mean register arrival.
grid, ir     ``fed/VDD: has no block pin and no power.sources``: the pads were not named as
             sources.
equiv, rtl   ``5650 of 5677 registers' next states differ``: the configuration did not say that
             scan comes after synthesis.
mutants      24 of 30 caught (80%, bar 85%): the bench of that commit.
drc          ``there is no file build/flow/final/espanola_dcc.gds``: the layout was rebuilt in
             the same folder while the run read it.
record       no ``runs/signoff.csv`` yet.
===========  ==================================================================================

Fixes before the second run (signoff-02): the constraints use pin-timed port delays (51b27c6), the
supply pads feed the grid as ``[power] sources`` (6050e2f), ``[[inserted]]`` holds scan_en low for
equiv and rtl, the shift run catches the two test-mode mutants (f512c42), and the layout is no
longer rebuilt in ``build/flow`` during a run. Before the run, the crossing check had also found the
raw ``rst_n`` reaching 2,451 flops in func (the case analysis on ``test_mode`` did not pass the
pad, and synthesis had merged the reset bypass into logic), which ``reset_mux`` and case analysis on
the pads' core side mended (bf78465), and the scan shift simulation had found ``link_hold``
clearing the link reset synchronizer in mid-shift (41e0314).

=======================  ======================  ====================================
figure                   signoff-01              after the fixes
=======================  ======================  ====================================
crossings                9 of 11 (earlier run)   11 of 11
equiv                    5 of 6                  6 of 6
grid                     7 of 11                 11 of 11
mutants, all             24 of 30                26 of 30 (86.7%), control 18 of 20
scan shift simulation    chain 5 failed          16 chains pass
=======================  ======================  ====================================
