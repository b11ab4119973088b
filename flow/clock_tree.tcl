source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
define_repair_scenes
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# A pad pin drives the board's 5 pF, over its Liberty limit, which repair
# answers with a chain of buffers between the pad and its port. Such a
# chain comes out, the pad pin joins its port again, and the port nets are
# kept as wires from here on.
set block [ord::get_db_block]
proc pad_pin_on {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { return $iterm }
    }
    return ""
}

set chain_cells 0
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {[pad_pin_on $port_net] ne ""} continue
    set net $port_net
    set chain {}
    set inverted 0
    while {[set pad [pad_pin_on $net]] eq ""} {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength [$net getITerms]] != 2 - ($net eq $port_net) || [llength $drivers] != 1} {
            error "clock tree: port [$bterm getName] is reached through logic"
        }
        set inst [[lindex $drivers 0] getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {_(buf|inv)_} $cell]} {
            error "clock tree: port [$bterm getName] is reached through $cell"
        }
        if {[string match *_inv_* $cell]} { set inverted [expr {!$inverted}] }
        lappend chain $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    if {$inverted} {
        error "clock tree: port [$bterm getName] is reached through an odd count of inverters"
    }
    $pad disconnect
    foreach inst $chain {
        foreach iterm [$inst getITerms] {
            set wire [$iterm getNet]
            if {$wire ne "NULL" && $wire ne $port_net && [$wire getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {[llength [$wire getITerms]] == 0} { odb::dbNet_destroy $wire }
            }
        }
        odb::dbInst_destroy $inst
        incr chain_cells
    }
    $pad connect $port_net
}
puts "clock tree: $chain_cells cells taken off port nets"
foreach bterm [$block getBTerms] {
    [$bterm getNet] setDoNotTouch 1
}

# The scan-group gates are held where detailed placement left them, beside
# the end of the clock trunk. Left free, the tree builder moved them up to
# 1.3 mm towards their sinks, which put 0.3 ns more on every path from the
# pad to a gate, and the macro clocks no longer came ahead of their read
# registers.
set held_gates 0
foreach inst [$block getInsts] {
    if {[regexp {u_gate_(core|link|spi)[0-9][./]u_cell$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr held_gates
    }
}
if {$held_gates == 0} {
    error "clock tree: no scan-group gate found"
}
puts "clock tree: $held_gates scan-group gates held in place"

# tree: leaves of 8 at most, since the kit's fanout limit binds clocks too
set cts_options [list -sink_clustering_size 8 -sink_clustering_max_diameter 60]
tool_hook clock_tree
clock_tree_synthesis {*}$cts_options
report_cts -out_file $results/reports/cts.rpt

# port budgets and propagated clocks from here on
read_built_constraints
estimate_parasitics -placement
report_scenes "after the tree"
report_clock_skew -clock clk_core
report_clock_latency

# repair at both corners
set repair_options [list -setup_margin $setup_margin -hold_margin $hold_margin]
tool_hook repair_after_tree
repair_timing {*}$repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes "after repair"
report_clock_skew -clock clk_core

report_checks -path_delay max -scenes func_slow -group_path_count 10 -fields {slew capacitance fanout} > $results/reports/cts_setup.rpt
report_checks -path_delay min -scenes $repair_scenes -group_path_count 10 > $results/reports/cts_hold.rpt
write_clock_arrivals $results/reports/cts_arrivals.tsv

save_stage 8_clock_tree
