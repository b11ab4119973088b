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

# scan_en is held constant in every mode, so the timer derives no slew or load
# check on its tree, and repair_design never sees a branch that the routed wires
# took past a small driver's limit (two size-1 buffers drove 0.40 pF into framer
# and packer flops, 2.60 ns of slew against 2.51 at the slow corner). Every
# size-1 buffer or inverter of the tree whose routed load exceeds the 0.3 pF
# max_capacitance of that size takes size 4.
proc scan_enable_tree {block} {
    set queue [list [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
    set nets {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $nets
}

proc net_load {name} {
    sta::redirect_string_begin
    report_net $name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
        error "eco: no capacitance for net $name"
    }
    return $load
}

set resized {}
foreach net [scan_enable_tree $block] {
    set load [net_load [$net getName]]
    if {$load <= 0.3} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^(sg13g2_(buf|inv))_1$} [[$driver getMaster] getName] -> kind]} {
            replace_cell [$driver getName] ${kind}_4
            lappend resized "[$driver getName] ($load pF)"
        }
    }
}
puts "eco: [llength $resized] drivers of the scan_en tree resized: $resized"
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

# Where the router leaves a violation at a dense pin row (a staging macro's
# address pins lie 0.51 um apart), the nets of every pin within 3 um of it are
# taken up and routed again, which gives the router a free start there.
proc violation_boxes {report} {
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $file
    return $boxes
}

proc nets_at_pins {block boxes reach} {
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [odb::new_Rect [expr {round(($x1 - $reach) * $dbu)}] [expr {round(($y1 - $reach) * $dbu)}] \
            [expr {round(($x2 + $reach) * $dbu)}] [expr {round(($y2 + $reach) * $dbu)}]]
        foreach inst [$block getInsts] {
            if {![[[$inst getBBox] getBox] intersects $area]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                if {![[$iterm getBBox] intersects $area]} continue
                if {[$net getName] ni $nets} { lappend nets [$net getName] }
            }
        }
    }
    return $nets
}

for {set pass 1} {$pass <= 2} {incr pass} {
    set boxes [violation_boxes $results/reports/eco_drc.rpt]
    if {[llength $boxes] == 0} break
    set nets [nets_at_pins $block $boxes 3.0]
    puts "eco: [llength $boxes] violations left, [llength $nets] nets routed again: $nets"
    foreach name $nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route {*}$route_options
}
puts "eco: [llength [violation_boxes $results/reports/eco_drc.rpt]] routing violations left"
check_antennas -report_file $results/reports/eco_antennas.rpt

save_stage 11_eco
