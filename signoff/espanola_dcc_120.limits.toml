# the 120.24 MHz derivative of the chip top: the same pad ring, core logic,
# registers and pinout, with the event buffer in eight 512x64 macros in place
# of four 1024x64, signed off flat with the core clock at three times the
# 40.08 MHz bunch-crossing clock and the forwarded output clock at half of it

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 standard cells, which stay the specification's target
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2% at 1.25 times the workload's power, and static drop scales with current, so 2.0 / 1.25
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.2495]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "clk_out"
modes = ["func"]
period_ns = 16.632
uncertainty_ns = [0.05, 0.4990]

# test clocks on the core clock pad, and the four staggered shift clocks
[[timing.clock]]
name = "clk_test"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_shift*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "clk_out"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]
optional = true

# functional port budgets against each interface's clock
[[timing.port]]
name = "lnk_d*"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "lnk_frame"
modes = ["func"]
input_ns = [0.0, 5.6]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "out_d*"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 5000

[[timing.port]]
name = "out_frame"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 5000

[[timing.port]]
name = "out_busy"
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 5000

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 50.0]
load_ff = 5000

# tester budgets in both test modes, a share of the test clock's period
[[timing.port]]
name = "lnk_d*"
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "out_d*"
modes = ["shift", "capture"]
output_pct = [0.0, 20.0]
load_ff = 5000

# a full event, first staging read to last event-buffer write, both cycles counted
[[goal]]
figure = "bench_event_cycles"
max = 330
