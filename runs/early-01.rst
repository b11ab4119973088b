early-01: early sign-off on the placed DEF
==========================================

The first early run could not read the placed DEF::

    ERROR placement    error run: openroad exited with 1: [WARNING ODB-0167] error:
        cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow had read the kit's technology LEF, whose TopVia rules are named
``viaTop1Array`` and ``viaTop2Array``, while sign-off reads the flow
platform's technology, cell, pad and bank LEF, which name them ``viagen56``
and ``viagen67``. The layout now reads the same LEF set as sign-off.

The second run read the DEF and failed sdc and exceptions:

- every case analysis lacked a reason of three words or more (labels of two
  words stood above them), and
- the ports that the locked limits leave out (the clock, reset and mode
  pins, out_clk's load in func, and the other pins in shift and capture)
  have no ``[[timing.port]]`` entry for the driver, load and tester budget
  that the SDC writes.

Each case analysis now has its own reason. The port entries belong in the
project's sign-off configuration and are not yet in it; with them added to
a copy of it, the run passes.

==============  ==========  =========================
Check           First runs  With reasons and entries
==============  ==========  =========================
lock            pass        pass
sdc             error/fail  pass (31 of 31)
constrained     error       pass (26 of 26)
exceptions      error/fail  pass (3 of 3)
==============  ==========  =========================

Not judged by an early run: slack, clock latencies, reference pins and
legal placement. The multicycle from clk_core to clk_out is noted as needing
the project's assertion, which the framer carries.
