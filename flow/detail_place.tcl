source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)
read_constraints $env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan_en and the other wide nets get their buffer trees here
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
require_constrained

foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals -error_file $results/reports/placed_grid_$net.rpt
}

# utilization of the placed design, pads aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "placed: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
    $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]
puts [format "placed: %d spare cells, %.0f um2 of the cells, %.2f%% of the core" \
    $spares $spare_area [expr {100 * $spare_area / $core_area}]]

# timing at the slow corner on placement estimates, clocks ideal
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 30 -format end > $results/reports/placed_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $results/reports/placed_paths.rpt
report_checks -path_delay min -group_path_count 10 > $results/reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/placed_limits.rpt

save_stage 7_detail_place
write_def $results/7_detail_place.def
write_verilog -remove_cells $bond_pad $results/7_detail_place.v

