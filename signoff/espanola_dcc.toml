include = ["signoff/espanola_dcc.limits.toml", "signoff/espanola_dcc.layout.toml", "signoff/decks_$decks.toml"]
design = "design.json"
patience = 4

# release 1.2: the sustained workload's power 15% below release 1.1's 54.5 mW
[[goal]]
figure = "power_mw"
max = 46.3

[vars]
# decks=extra runs the kit's extra DRC rules as well, into its own --out
decks = "main"
core_period = "9.98"
layout = "build/flow/final"
power_mode = "func"
power_run = "test=workload"
power_from = "traffic_start_ns"
power_to = "traffic_end_ns"

