source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
read_built_constraints
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# cells that the patch stage placed; every other cell is 1.0's
set patch_cells [dict create]
set changes [open $env(ECO_CHANGES)]
gets $changes
while {[gets $changes line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind in {added repair}} {
        dict set patch_cells $name 1
    }
}
close $changes

# timing of the routed patch on its own extraction, as sign-off reads it
global_route -start_incremental
read_spef $env(FLOW_SPEF)
report_scenes "routed eco"

# only the patch's cells and nets may change; 1.0's cells stay in place
set masters [dict create]
set held_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    if {[dict exists $patch_cells $name]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set patched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $patch_cells [[$iterm getInst] getName]]} {
            set patched 1
            break
        }
    }
    if {!$patched} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# The repair's own reading of a path it has just mended came out 0.14 ns
# better than sign-off's on the rerouted wires, so the patch is mended to
# a margin. 1.0's own paths lie above it or are held, so only the
# patch's cells change.
set eco_setup_margin 0.3
set cells_before [llength [$block getInsts]]
if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}
puts "eco repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
detailed_placement
check_placement -verbose

# cells added or resized here, and the nets on their pins
set rerouted [dict create]
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    if {[dict exists $masters $name]} {
        incr resized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![dict exists $patch_cells [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
puts "eco repair: $resized patch cells resized, [dict size $rerouted] nets to route"
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_options [list -output_drc $results/reports/eco_repair_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5]
tool_hook detail_route
detailed_route {*}$route_options

for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $results/reports/eco_repair_antennas_$round.rpt] == 0} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
}
check_antennas -report_file $results/reports/eco_repair_antennas.rpt

save_stage 11_eco
write_def $results/11_eco.def
