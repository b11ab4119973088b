source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
read_built_constraints
source $platform/setRC.tcl
tool_hook estimates
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set eco_report $results/reports/eco_changes.tsv

# The port nets are special again while the patch is routed, as they were
# in the flow before the finishing stage: each port pin joins its pad
# through the pad's own pin, and the router must not wire them.
foreach bterm [$block getBTerms] {
    [$bterm getNet] setSpecial
}

# the start's fill comes out, and goes back in once the patch is routed
remove_fillers
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
}
puts "eco: [dict size $placed] start cells"

global_route -start_incremental
source $env(ECO_PATCH)

# nets whose pins change lose their wires, so that they are routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the start database"
    }
    return $net
}

# copied cones
set new_cells {}
foreach cell $eco_new_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    lappend new_cells $inst
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match eco_net_* $net_name]} {
                error "eco: no net $net_name in the start database"
            }
            set net [odb::dbNet_create $block $net_name]
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# changed endpoints move to the copies
foreach move $eco_moves {
    lassign $move name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
    }
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

# gates left without loads
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    dict unset placed $name
}
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
global_connect
puts "eco: [llength $new_cells] cells added, [llength $eco_removed] removed, [llength $eco_moves] endpoints moved"

# Each new cell starts at the middle of the cells on its nets, then the
# legalizer moves only new cells into free sites nearby.
proc pin_middle {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set start_status $placed
set waiting $new_cells
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        set middle [pin_middle $inst $placed]
        if {$middle eq {}} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$middle
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco: [llength $still] new cells reach no placed cell"
    }
    set waiting $still
}

# Start cells are held in place and kept as they are, and so are the
# start nets that the patch does not touch: only new cells, and the
# buffers of the repair below, move.
proc hold_start {hold} {
    dict for {name status} $::start_status {
        set inst [$::block findInst $name]
        $inst setDoNotTouch $hold
        if {$status eq "PLACED"} {
            $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![dict exists $::touched [$net getName]]} {
            $net setDoNotTouch $hold
        }
    }
}
hold_start 1
detailed_placement
check_placement -verbose

# electrical limits and timing of the new nets, on placement estimates
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"
detailed_placement
check_placement -verbose
hold_start 0
report_scenes "placed eco"

# wires of every net whose pins changed, new nets included
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set rerouted 0
dict for {name net} $touched {
    # the repair may have removed a net since it was touched
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        dict unset touched $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

set route_options [list -output_drc $results/reports/functional_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5]
tool_hook detail_route
detailed_route {*}$route_options

# rerouted long nets can break antenna rules again
for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $results/reports/functional_eco_antennas_$round.rpt] == 0} break
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
}
check_antennas -report_file $results/reports/functional_eco_antennas.rpt

set out [open $eco_report w]
puts $out "change\tname\tmaster"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} continue
    set kind [expr {[string match eco_* $name] ? "added" : "repair"}]
    puts $out "$kind\t$name\t[[$inst getMaster] getName]"
}
foreach name $eco_removed {
    puts $out "removed\t$name\t"
}
dict for {name net} $touched {
    puts $out "rerouted\t$name\t"
}
close $out

save_stage 11_functional
write_def $results/11_functional.def
