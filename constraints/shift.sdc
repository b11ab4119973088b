# clk_test
create_clock -name clk_test -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_test]

# clk_shift0 to clk_shift3
# Each group's three gates pass one test-clock pulse in four, so the
# group's flops see a 40 ns clock whose rising edge follows the previous
# group's by one test period. The group clocks are stated on clk_core beside
# clk_test, so that their edges count from the pin as the tester's do.
set test_clocks {clk_test clk_shift0 clk_shift1 clk_shift2 clk_shift3}
foreach group {0 1 2 3} {
    set rise [expr {10.0 * $group}]
    create_clock -name clk_shift$group -period 40.0 -waveform [list $rise [expr {$rise + 5.0}]] -add [get_ports clk_core]
    set_clock_uncertainty -setup 1.2 [get_clocks clk_shift$group]
}

# group gates
foreach group {0 1 2 3} {
    set gates {}
    foreach root {core link spi} {
        lappend gates u_core.u_clk_rst.u_gate_$root$group.u_cell/GCLK
    }
    set others [lsearch -all -inline -exact -not $test_clocks clk_shift$group]
    # A group's gates pass only that group's pulses, so clk_test and the
    # other groups' clocks stop at their outputs. Every clock still reaches
    # the gates' inputs, where the phase pins are checked each test period.
    set_sense -type clock -stop_propagation -clocks [get_clocks $others] [get_pins $gates]
}

set_clock_uncertainty -hold 0.05 [all_clocks]

# test clock on every root
set_case_analysis 1 [get_ports test_mode]
# scan flops shifting, group gates phased
set_case_analysis 1 [get_ports scan_en]
# the same values on the pads' core side, so that they hold past the pad cells
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
set_case_analysis 1 [get_pins u_pad_scan_en/p2c]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# port budgets at the pads count from the clock's edge at its pin

# tester inputs, 20% of the test period
set tester_inputs [get_ports {lnk_d[*] lnk_frame spi_mosi spi_cs_n}]
set_input_delay -clock clk_test -max 2.0 $tester_inputs
set_input_delay -clock clk_test -min 0.0 $tester_inputs

# tester outputs, 20% of the test period
set tester_outputs [get_ports {out_d[*] out_frame out_busy out_clk spi_miso}]
set_output_delay -clock clk_test -max 2.0 $tester_outputs
set_output_delay -clock clk_test -min 0.0 $tester_outputs

# rst_n is asserted asynchronously and released through the reset
# synchronizers, so it is bounded to one test period without a hold check
set_max_delay 10.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
