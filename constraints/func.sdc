# clk_core
# The core period comes from the speed grade (CORE_PERIOD: 9.98 ns at
# 100.2 MHz, 9.072 ns at 110.22 MHz). Setup uncertainty is 3% of a period,
# rounded up to 0.1 ps.
set core_period $::env(CORE_PERIOD)
proc setup_margin {period} {
    return [expr {ceil(round(3.0e6 * $period) / 1.0e4) / 1.0e4}]
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_margin $core_period] [get_clocks clk_core]

# clk_link
create_clock -name clk_link -period 12.475 [get_ports lnk_clk]
set_clock_uncertainty -setup 0.3743 [get_clocks clk_link]

# clk_spi
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks clk_spi]

# clk_out, forwarded from the divider in the east band
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup [setup_margin [expr {2.0 * $core_period}]] [get_clocks clk_out]

set_clock_uncertainty -hold 0.05 [all_clocks]

# functional clocks through the test muxes
set_case_analysis 0 [get_ports test_mode]
# scan enable held low outside test
set_case_analysis 0 [get_ports scan_en]
# the same values on the pads' core side, so that they hold past the pad cells
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# port budgets at the pads count from the clock's edge at its pin

# link inputs
set link_inputs [get_ports {lnk_d[*] lnk_frame}]
set_input_delay -clock clk_link -max 5.6 $link_inputs
set_input_delay -clock clk_link -min 0.0 $link_inputs

# output port
set output_port [get_ports {out_d[*] out_frame out_busy}]
set_output_delay -clock clk_out -max 8.0 $output_port
set_output_delay -clock clk_out -min 0.0 $output_port

# out_d, out_frame and out_busy load only on the clk_core edge at which
# out_clk falls, as the framer asserts, and the board samples them on the
# next rising edge of out_clk. Setup keeps the default of one core period
# from that edge; hold is checked against the rising edge one core period
# before it, since the edge at which out_clk rises launches nothing.
set_multicycle_path 1 -hold -start -from [get_clocks clk_core] -to [get_clocks clk_out]

# spi
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -max 50.0 $spi_inputs
set_input_delay -clock clk_spi -min 0.0 $spi_inputs
set_output_delay -clock clk_spi -max 50.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# rst_n is asserted asynchronously and released through the reset
# synchronizers, whose release paths are timed on their clocks; the
# assertion tree, through the synchronizers' clear arcs, is bounded to two
# core periods, far inside the minimum reset length, without a hold check
set_max_delay [expr {2.0 * $core_period}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# link and core crossings
# The Gray slot counts and their held words cross through two-stage
# synchronizers, so each path is bounded to one core period, which keeps a
# synchronized count within one step of its source, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# spi and core crossings
# The request toggle crosses through a synchronizer and the held words it
# qualifies are stable long before it, so these are bounded to one core
# period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# spi_cs_n clears frame_blocked asynchronously, only while the frame reset is
# asserted anyway, and the release finds the flag's input equal to its output.
# The flag is the only core-domain endpoint of spi_cs_n, so the bound is set
# toward clk_core, which a timing model of the chip also has. It is one SPI
# period from the launching edge, so the clear is done within 50 ns of the
# rise of spi_cs_n, and has no removal check.
set_max_delay 100.0 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]
