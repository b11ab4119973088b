source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
define_repair_scenes
read_built_constraints $env(FLOW_SDC)
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# output ports: the delay cells that hold repair put between the framer's
# registers and the output pads, with the slow latency of the forwarded
# clock against fast data, cost the 2 ns tester budget in shift and capture
proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
    return ""
}

# Two cells next to each pad stay, the hold that out_d needs against the
# strong out_clk driver below.
set kept_delays 2
set output_delays {}
foreach pad [$block getInsts] {
    if {![string match {u_pad_out_*} [$pad getName]] || [string match {u_pad_out_clk} [$pad getName]]} continue
    set inst [driver_inst [$pad findITerm c2p]]
    set seen 0
    while {$inst ne ""} {
        set master [[$inst getMaster] getName]
        if {![string match {sg13g2_dlygate*} $master] && ![string match {sg13g2_buf_*} $master]} break
        if {[string match {sg13g2_dlygate*} $master]} {
            incr seen
            if {$seen > $kept_delays} { lappend output_delays [$inst getName] }
        }
        set inst [driver_inst [$inst findITerm A]]
    }
}
puts "eco: [llength $output_delays] delay cells taken off the output port paths"
if {[llength $output_delays] > 0} {
    remove_buffers {*}$output_delays
}

# forwarded clock: the divider reached its pad through four weak inverters
# and a buf_1 that repair had shared with the framer's phase logic, so
# out_clk left 2.5 ns after out_d at slow; a strong buffer of its own now
# drives the pad straight from the divider
set clock_pad [$block findInst u_pad_out_clk]
set clock_pin [$clock_pad findITerm c2p]
set divider [$block findInst {u_core.u_clk_rst.out_div$_DFF_PN0_}]
if {$divider eq "NULL"} { error "eco: no out_clk divider register" }
set divider_net [[$divider findITerm Q] getNet]
set old_net [$clock_pin getNet]
$clock_pin disconnect
set pad_net [odb::dbNet_create $block eco_out_clk_pad]
$clock_pin connect $pad_net
set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_out_clk_buf]
[$driver findITerm A] connect $divider_net
[$driver findITerm X] connect $pad_net
set pad_box [$clock_pad getBBox]
$driver setLocation [expr {[$pad_box xMin] - 20000}] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
$driver setPlacementStatus PLACED
puts "eco: out_clk pad driven by eco_out_clk_buf from [$divider_net getName], was [$old_net getName]"

# the old driver chain now ends in nothing
set dropped 0
while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set inst [[lindex [$old_net getITerms] 0] getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set next_net [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    incr dropped
    set old_net $next_net
}
puts "eco: $dropped cells of the old out_clk driver removed"

# shift phase: lnk_d[1] and lnk_d[3] reach the group gates' enables straight
# from their pads, ahead of the test clock through the tree
set phase_delays 0
foreach bit {1 3} {
    set pad [$block findInst u_pad_lnk_d_$bit]
    set net [[$pad findITerm p2c] getNet]
    for {set step 0} {$step < 2} {incr step} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets [$net getName]] \
            -buffer_name eco_phase_${bit}_$step -net_name eco_phase_${bit}_$step
        incr phase_delays
    }
}
puts "eco: $phase_delays delay cells on the shift phase inputs"

# scan-in ports: the first flop of each chain takes its scan input straight
# from the link pad, ahead of a clock that arrives through the tree, so
# hold in shift and capture needs delay there
set scan_delay_cell sg13g2_dlygate4sd3_1
set scan_delay_count 3
set added 0
for {set chain 0} {$chain < 16} {incr chain} {
    set pad [$block findInst u_pad_lnk_d_[expr {2 * $chain}]]
    set net [[$pad findITerm p2c] getNet]
    foreach load [$net getITerms] {
        if {[$load getMTerm] eq "NULL" || [[$load getMTerm] getName] ne "SCD"} continue
        set pin "[[$load getInst] getName]/SCD"
        for {set step 0} {$step < $scan_delay_count} {incr step} {
            insert_buffer -buffer_cell $scan_delay_cell -load_pins [get_pins $pin] \
                -buffer_name eco_scan_in_${chain}_$step -net_name eco_scan_in_${chain}_$step
            incr added
        }
    }
}
puts "eco: $added delay cells on the scan inputs"

detailed_placement
check_placement -verbose

# route the changed nets
global_route -start_incremental
global_route -end_incremental

set route_options [list -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5]
tool_hook detail_route
detailed_route {*}$route_options
check_antennas -report_file $results/reports/eco_antennas.rpt

save_stage 11_route_repair
