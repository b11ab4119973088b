source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)
read_built_constraints
source $platform/setRC.tcl
tool_hook estimates
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report $results/reports

# cells of the start, which the change must leave in place and unsized
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# every wire shape of a net, as text, to find the nets that the router moves
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set walk [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set cut ""
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} {
                    set cut [[$box getTechLayer] getName]
                }
            }
            lappend shapes [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut [$via getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $shapes]
}

set start_wires [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_wires [$net getName] [wire_shapes $net]
    }
}

# Port nets are special while the change is routed, as in the flow before
# the finishing stage, so that the router leaves the pad joins alone.
foreach bterm [$block getBTerms] {
    [$bterm getNet] setSpecial
}

# The fill comes out while the router works and goes back afterwards,
# except where it would lie too close to a new wire.
set start_fills {}
foreach fill [$block getFills] {
    set rect [$fill getRect]
    lappend start_fills [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
        [$fill needsOPC] [$fill maskNumber]]
    odb::dbFill_destroy $fill
}
puts "eco: [dict size $start_cells] cells, [dict size $start_wires] nets, [llength $start_fills] fill shapes at the start"

global_route -start_incremental

# pin connections of the plan
set lost [dict create]
set gained [dict create]
set edits [open $env(ECO_EDITS)]
gets $edits
set connections 0
while {[gets $edits line] >= 0} {
    lassign [split $line "\t"] inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    # a spare gate is dont_touch against repairs, and is so again once joined
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isSpecial]} {
            error "eco: $inst_name/$pin is on the supply or port net [$old getName]"
        }
        dict set lost [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    dict set gained $net_name 1
    incr connections
}
close $edits

# A net that lost a pin loses its wires, which may touch that pin; a net
# that only gained pins keeps its wires and gets a branch to each new pin.
set rerouted {}
dict for {name _} $lost {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
}
set branched {}
dict for {name _} $gained {
    if {![dict exists $lost $name]} {
        lappend branched $name
    }
}
puts "eco: $connections pin connections, [llength $rerouted] nets routed anew, [llength $branched] nets with new branches"

# New wires keep to Metal1 to Metal3, where the removed ones lie, so that
# the masks above stay as they are. A tapped net that already reaches higher
# keeps the range of its own wires, since the router takes off every wire
# outside a net's range and routes it anew.
set eco_nets [concat $rerouted $branched]
set eco_layers [dict create]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach name $eco_nets {
    set highest 2
    if {[dict exists $start_wires $name] && [lsearch -exact $rerouted $name] < 0} {
        foreach shape [dict get $start_wires $name] {
            set layers [expr {[lindex $shape 0] eq "via" ? [lrange $shape 1 2] : [lindex $shape 0]}]
            foreach layer $layers {
                set highest [expr {max($highest, [lsearch -exact $metals $layer])}]
            }
        }
    }
    dict lappend eco_layers Metal1-[lindex $metals $highest] $name
}
dict for {range names} $eco_layers {
    puts "eco: [llength $names] nets routed on $range"
}
tool_hook metal_eco_route
global_route -end_incremental

set route_options [list -output_drc $report/metal_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5]
detailed_route {*}$route_options

# no diode may be added, so an antenna fault is only reported
set antenna_faults [check_antennas -report_file $report/metal_eco_antennas.rpt]

# nets whose wires now differ from the start
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_shapes $net]} {
        lappend changed $name
    }
}

# changed shapes by layer, widened by the fill's spacing to other metal and
# sorted into bins of 20 um, so that each fill shape meets only its neighbours
set margin 450
set bin 20000
set keepout [dict create]
set layers_used [dict create]
proc keep_out {layer x0 y0 x1 y1} {
    set x0 [expr {$x0 - $::margin}]
    set y0 [expr {$y0 - $::margin}]
    set x1 [expr {$x1 + $::margin}]
    set y1 [expr {$y1 + $::margin}]
    for {set i [expr {$x0 / $::bin}]} {$i <= $x1 / $::bin} {incr i} {
        for {set j [expr {$y0 / $::bin}]} {$j <= $y1 / $::bin} {incr j} {
            dict lappend ::keepout "$layer $i $j" [list $x0 $y0 $x1 $y1]
        }
    }
}
proc shape_layers {shape} {
    if {[lindex $shape 0] eq "via"} {
        return [list [lrange $shape 1 3] [lrange $shape 5 8]]
    }
    return [list [list [lindex $shape 0]] [lrange $shape 1 4]]
}

# only shapes that were added or taken away count, on their metal and cut
# layers, for the fill and for the list of changed masks
foreach name $changed {
    set now [wire_shapes [$block findNet $name]]
    set before {}
    if {[dict exists $start_wires $name]} {
        set before [dict get $start_wires $name]
    }
    set differing {}
    foreach shape $now {
        if {[lsearch -exact -sorted $before $shape] < 0} {
            lappend differing $shape
        }
    }
    foreach shape $before {
        if {[lsearch -exact -sorted $now $shape] < 0} {
            lappend differing $shape
        }
    }
    foreach shape $differing {
        lassign [shape_layers $shape] layers box
        foreach layer $layers {
            dict set layers_used $layer 1
            keep_out $layer {*}$box
        }
    }
}

# start fill back, where no changed shape comes near it
set tech [[$block getDataBase] getTech]
set kept 0
set dropped {}
foreach fill $start_fills {
    lassign $fill layer x0 y0 x1 y1 opc mask
    set clash 0
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$clash} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$clash} {incr j} {
            if {![dict exists $keepout "$layer $i $j"]} continue
            foreach box [dict get $keepout "$layer $i $j"] {
                lassign $box a0 b0 a1 b1
                if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                    set clash 1
                    break
                }
            }
        }
    }
    if {$clash} {
        lappend dropped $fill
        continue
    }
    odb::dbFill_create $block $opc $mask [$tech findLayer $layer] $x0 $y0 $x1 $y1
    incr kept
}

# no start cell may have moved or changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "eco: the route added the cell $name"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts "eco: $name moved or changed"
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco: $moved cells moved or changed, [llength [$block getInsts]] cells against [dict size $start_cells]"
}

set out [open $report/metal_eco_nets.tsv w]
puts $out "net\tchange"
foreach name [lsort $changed] {
    if {[lsearch -exact $rerouted $name] >= 0} {
        set kind "lost a pin, routed anew"
    } elseif {[lsearch -exact $branched $name] >= 0} {
        set kind [expr {[string match eco_* $name] ? "new" : "new branch"}]
    } else {
        set kind "moved by the router"
    }
    puts $out "$name\t$kind"
}
close $out
set out [open $report/metal_eco_fill.tsv w]
puts $out "layer\tx0\ty0\tx1\ty1"
foreach fill $dropped {
    puts $out [join [lrange $fill 0 4] "\t"]
}
close $out

set out [open $report/metal_eco_layers.txt w]
puts $out [join [lsort [dict keys $layers_used]] ","]
close $out

puts "eco: [llength $changed] nets with changed wires ([llength $eco_nets] of the change), layers [lsort [dict keys $layers_used]]"
puts "eco: $kept fill shapes kept, [llength $dropped] taken out beside new wires, $antenna_faults antenna faults"

foreach bterm [$block getBTerms] {
    [$bterm getNet] clearSpecial
}
save_stage 12_metal_eco
file mkdir $results/final
write_def $results/final/$top.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells] $bond_pad] $results/final/$top.v
