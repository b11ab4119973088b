source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
read_built_constraints
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# timing on the wires that the last repair's route left, extracted again
global_route -start_incremental
read_routed_parasitics $env(FLOW_SPEF)
report_scenes "before the eco"

set cells_before [llength [$block getInsts]]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns over every mode and corner" $setup_before $hold_before]

# only ends that still miss are mended, so the rest of the layout stays
if {$setup_before < 0} {
    repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $added cells added"

detailed_placement
check_placement -verbose
global_route -end_incremental

set route_options [list -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5]
tool_hook detail_route
detailed_route {*}$route_options

if {[check_antennas -report_file $results/reports/eco_antennas_first.rpt] > 0} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
}
check_antennas -report_file $results/reports/eco_antennas.rpt

save_stage 11_eco
