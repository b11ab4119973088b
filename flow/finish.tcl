source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
define_repair_scenes
read_built_constraints $env(FLOW_SDC)
source $platform/setRC.tcl

filler_placement {*}$fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $results/reports/final_antennas.rpt

# database, layout and netlist go out before extraction, which drops the
# router's patches
save_stage 11_finish
file mkdir $results/final
write_def $results/final/$top.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells]] $results/final/$top.v

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_scenes "routed"
report_clock_skew -clock clk_core -scenes slow
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} > $results/reports/final_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 > $results/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_limits.rpt
write_clock_arrivals $results/reports/final_arrivals.tsv
