include = ["signoff/espanola_dcc_110.limits.toml", "signoff/espanola_dcc.layout.toml", "signoff/decks_$decks.toml"]
design = "design_110.json"
patience = 4

[vars]
# decks=extra runs the kit's extra DRC rules as well, into its own --out
decks = "main"
core_period = "9.072"
layout = "build/flow/final"
power_mode = "func"
power_run = "test=workload"
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

