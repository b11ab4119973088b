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

# Useful skew. The tree clocks a macro and its read registers alike, and
# the divider of out_clk with the output registers, although the read and
# the output port are the tight side of each. These registers are clocked
# later where the paths that they start have room. A buffer (about 0.1 ns
# at slow) goes in while the two sides differ by more than its delay, and
# two at most keep the core clock's spread under 0.6 ns.
set skew_cell sg13g2_buf_1
set skew_stages 2
set skew_room 0.1

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc clock_input_of {inst} {
    set cell [[$inst getMaster] getName]
    if {[string match *gcp* $cell]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {_(buf|inv)_} $cell]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { return $iterm }
        }
    }
    return ""
}

# sinks below a clock pin, through buffers and clock gates
proc sinks_below {pin} {
    global sinks_of_pin
    set key [$pin getId]
    if {![info exists sinks_of_pin($key)]} {
        set inst [$pin getInst]
        set sinks [list $inst]
        if {[clock_input_of $inst] ne "" && [set net [output_of $inst]] ne ""} {
            set sinks {}
            foreach load [$net getITerms] {
                if {![$load isOutputSignal]} { lappend sinks {*}[sinks_below $load] }
            }
        }
        set sinks_of_pin($key) $sinks
    }
    return $sinks_of_pin($key)
}

# the highest pin above a register that clocks nothing but the members
proc entry_pin {pin members} {
    while {[set source [driver_of [$pin getNet]]] ne ""} {
        set above [clock_input_of [$source getInst]]
        if {$above eq "" || [$above getNet] eq "NULL"} break
        foreach sink [sinks_below $above] {
            if {![dict exists $members $sink]} { return $pin }
        }
        set pin $above
    }
    return $pin
}

proc worst_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc clock_later {label registers capture launch} {
    global skew_cell skew_stages skew_room sinks_of_pin
    set members [dict create]
    foreach inst $registers { dict set members $inst 1 }
    for {set stage 0} {1} {incr stage} {
        set read [worst_slack $capture]
        set start [worst_slack $launch]
        puts [format "useful skew: %s after %d buffers, %.3f ns captured, %.3f ns launched" $label $stage $read $start]
        if {$stage == $skew_stages || $start - $read <= $skew_room} break

        array unset sinks_of_pin
        set by_net [dict create]
        foreach inst $registers {
            set pin [entry_pin [$inst findITerm CLK] $members]
            dict set by_net [[$pin getNet] getName] [[$pin getInst] getName]/[[$pin getMTerm] getName] 1
        }
        set count 0
        dict for {net pins} $by_net {
            set pins [dict keys $pins]
            set loads [list -load_pins [get_pins $pins]]
            if {[llength $pins] > 1} { lappend loads -net [get_nets $net] }
            insert_buffer -buffer_cell $skew_cell {*}$loads -buffer_name skew_${label}_$stage \
                -net_name skew_${label}_$stage
            incr count
        }
        puts "useful skew: $label, a buffer on $count clock nets"
        estimate_parasitics -placement
    }
}

# read registers of each macro, behind buffers and inverters
proc read_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $cell] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {_(buf|inv)_} $cell] && [set next [output_of $inst]] ne ""} {
            lappend found {*}[read_registers $next]
        }
    }
    return $found
}

proc register_pins {registers name} {
    get_pins [lmap inst $registers { string cat [$inst getName] / $name }]
}

set read_macros 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$macro getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[read_registers [$iterm getNet]]
        }
    }
    if {[llength $registers] == 0} continue
    clock_later [lindex [split [$macro getName] .] end-1] $registers \
        [register_pins $registers D] [register_pins $registers Q]
    incr read_macros
}
if {$read_macros == 0} {
    error "clock tree: no macro drives a register"
}

# the divider behind each forwarded clock's port, through the pad and buffers
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[get_property $clock is_generated] ne "1" || [llength $sources] != 1} continue
    set net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]
    set divider ""
    while {$divider eq "" && [set source [driver_of $net]] ne ""} {
        set inst [$source getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set divider $inst
            break
        }
        set next ""
        foreach iterm [$inst getITerms] {
            set wire [$iterm getNet]
            if {[$iterm isInputSignal] && $wire ne "NULL" && $wire ne $net && [$wire getSigType] eq "SIGNAL"} { set next $wire }
        }
        if {$next eq ""} break
        set net $next
    }
    if {$divider eq ""} {
        error "clock tree: no register drives the port of [get_full_name $clock]"
    }
    set captured [lmap path [find_timing_paths -path_delay max -to $clock -group_path_count 1000 -endpoint_path_count 1] {
        get_property $path endpoint
    }]
    clock_later [get_full_name $clock] [list $divider] $captured [register_pins [list $divider] Q]
}
report_scenes "after useful skew"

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
