source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
read_built_constraints
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Each port pin lies on its pad's pin, so the port nets are joined by that
# overlap. As special nets they get no wires from the routers, which would
# land on the wide pad pin with a single cut.
foreach bterm [$block getBTerms] {
    [$bterm getNet] setSpecial
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A route without overflow writes no congestion report, so the reports of
# an earlier run in the same folder are removed first.
file delete -force $results/reports/congestion.rpt $results/reports/congestion_repaired.rpt
global_route -congestion_report_file $results/reports/congestion.rpt -verbose

# repair on global-route parasitics at both corners
estimate_parasitics -global_routing
report_scenes "global route"
set repair_options [list -setup_margin $setup_margin -hold_margin $hold_margin]
tool_hook repair_after_route
repair_design
repair_timing {*}$repair_options

# the repair's cells get their routes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion_repaired.rpt

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
report_scenes "global route, repaired"
report_clock_skew -clock clk_core -scenes func_slow
report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew capacitance fanout} > $results/reports/groute_setup.rpt
report_checks -path_delay min -scenes $repair_scenes -group_path_count 10 > $results/reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/groute_limits.rpt

save_stage 9_global_route
