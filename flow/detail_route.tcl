source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
read_built_constraints
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# decap where the static drop is worst
analyze_power_grid -net VDD -error_file $results/reports/decap_grid_VDD.rpt
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
check_placement -verbose

set route_options [list -output_drc $results/reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5]
tool_hook detail_route
detailed_route {*}$route_options

# antenna faults the router left, mended with diodes and routed again
if {[check_antennas -report_file $results/reports/route_antennas_first.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
}

check_antennas -report_file $results/reports/route_antennas.rpt
save_stage 10_detail_route
write_def $results/10_detail_route.def
