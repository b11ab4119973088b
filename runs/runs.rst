Runs
====

Timing is at slow_1p08V_125C with 5% derates and the specification's
uncertainties, in mode func, on placement estimates with ideal clocks.
Overflow is the global placer's density overflow, since no run here is
routed. Area is the standard-cell area of the placed design; the macros add
1,738,105 um2.

=========  ===============  =========  =========  ==========  =========  ====  ===========
Run        Stage reached    WNS (ns)   TNS (ns)   Hold (ns)   Overflow   DRC   Area (um2)
=========  ===============  =========  =========  ==========  =========  ====  ===========
synth-01   synthesis        -2.67      -125.8     n/a         n/a        n/a   444,679
place-01   detail place     -10.13     -13.98     -0.48       0.099      n/a   562,221
place-02   detail place     +0.45      0.00       -0.45       0.099      n/a   562,399
early-01   early sign-off   n/a        n/a        n/a         n/a        n/a   562,399
equiv-01   equivalence      n/a        n/a        n/a         n/a        n/a   562,399
place-03   detail place     +0.30      0.00       -0.46       0.099      n/a   589,727
place-04   detail place     +0.30      0.00       -0.46       0.099      n/a   589,900
=========  ===============  =========  =========  ==========  =========  ====  ===========
