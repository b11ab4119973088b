source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
read_built_constraints
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold is repaired again on the routed wires, as the open extractor of
# sign-off reads them, and the repair's cells are routed in place.
global_route -start_incremental
read_routed_parasitics $env(FLOW_SPEF)
report_scenes "routed"

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

set route_options [list -output_drc $results/reports/route_repair_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5]
tool_hook detail_route
detailed_route {*}$route_options

# antenna faults of the rerouted nets, mended as after the first route
if {[check_antennas -report_file $results/reports/route_repair_antennas_first.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
}
check_antennas -report_file $results/reports/route_repair_antennas.rpt

save_stage 11_route_repair
write_def $results/11_route_repair.def
