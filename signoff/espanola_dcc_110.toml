include = ["signoff/espanola_dcc_110.limits.toml", "signoff/espanola_dcc.layout.toml", "signoff/decks_$decks.toml"]
design = "design_110.json"
patience = 4

# the bench again with a monitor at the pins of the four event-buffer banks, which the design's
# own bench may not reach. It counts for coverage and mutants but not at a release, and gate-level
# runs leave it out
[[extra_bench]]
top = "espanola_dcc_bank_tb"
files = ["tb/espanola_dcc_tb.sv", "tb/bank_monitor.sv"]
inc = ["tb"]
plusargs = ["+test=workload", "+test=full", "+test=resets"]

[vars]
# decks=extra runs the kit's extra DRC rules as well, into its own --out
decks = "main"
core_period = "9.072"
layout = "build/flow/final"
power_mode = "func"
power_run = "test=workload"
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

