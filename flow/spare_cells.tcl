source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
    expr {round($value * $::dbu)}
}

proc spare_kind {master} {
    set cell [$master getName]
    if {[string match sg13g2_tie* $cell]} { return tie }
    if {[string match *gcp* $cell]} { return "clock gate" }
    if {[string match sg13g2_sdf* $cell]} { return flop }
    return gate
}

# row segments by height, since the rows stop at every halo
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# keep-outs: macros with their halos, placement blockages, and the channel
# between two macros that face each other across less than the channel gap
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$inst getBBox]
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}
set keep_out {}
set margin [um $halo]
foreach box $macros {
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gap_limit [um $spare_channel_gap]
set channels 0
foreach lower $macros {
    foreach upper $macros {
        set left [expr {max([$lower xMin], [$upper xMin])}]
        set right [expr {min([$lower xMax], [$upper xMax])}]
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        if {$right > $left && $gap > 0 && $gap < $gap_limit} {
            lappend keep_out [list $left [$lower yMax] $right [$upper yMin]]
            incr channels
        }
        set bottom [expr {max([$lower yMin], [$upper yMin])}]
        set top [expr {min([$lower yMax], [$upper yMax])}]
        set gap [expr {[$upper xMin] - [$lower xMax]}]
        if {$top > $bottom && $gap > 0 && $gap < $gap_limit} {
            lappend keep_out [list [$lower xMax] $bottom [$upper xMin] $top]
            incr channels
        }
    }
}
puts "spare cells: [llength $macros] macros, [llength [$block getBlockages]] blockages, $channels channels between macros"

# a box is free when whole rows cover it and it meets no keep-out
proc free_box {left bottom right top} {
    global segments row_height keep_out
    for {set y $bottom} {$y < $top} {incr y $row_height} {
        if {![dict exists $segments $y]} { return 0 }
        set covered 0
        foreach segment [dict get $segments $y] {
            if {$left >= [lindex $segment 0] && $right <= [lindex $segment 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} { return 0 }
    }
    foreach box $keep_out {
        lassign $box x1 y1 x2 y2
        if {$left < $x2 && $x1 < $right && $bottom < $y2 && $y1 < $top} { return 0 }
    }
    return 1
}

# one cluster: the mix and its ties, widest first into rows of the set
# width; every input but the clock, scan, reset and gate pins is tied low
set members {}
set low_loads 0
set high_loads 0
dict for {cell count} $spare_mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare cells: no cell $cell"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend members [list $master [string range $cell 7 end]_$copy]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            switch [$mterm getName] {
                CLK - SCE - SCD - GATE {}
                RESET_B { incr high_loads }
                default { incr low_loads }
            }
        }
    }
}
set low_ties [expr {($low_loads + $tie_fanout - 1) / $tie_fanout}]
set high_ties [expr {($high_loads + $tie_fanout - 1) / $tie_fanout}]
for {set copy 0} {$copy < $low_ties} {incr copy} {
    lappend members [list [$db findMaster sg13g2_tielo] tielo_$copy]
}
for {set copy 0} {$copy < $high_ties} {incr copy} {
    lappend members [list [$db findMaster sg13g2_tiehi] tiehi_$copy]
}

set row_limit [um $spare_row_width]
set fills {}
set layout {}
foreach member [lsort -command {apply {{a b} {
        expr {[[lindex $b 0] getWidth] - [[lindex $a 0] getWidth]}
    }}} $members] {
    set width [[lindex $member 0] getWidth]
    set row 0
    while {$row < [llength $fills] && [lindex $fills $row] + $width > $row_limit} { incr row }
    if {$row == [llength $fills]} { lappend fills 0 }
    lappend layout [list {*}$member $row [lindex $fills $row]]
    lset fills $row [expr {[lindex $fills $row] + $width}]
}
set cluster_width [expr {int(ceil([tcl::mathfunc::max {*}$fills] / double($site_width))) * $site_width}]
set cluster_height [expr {[llength $fills] * $row_height}]
puts [format "spare cells: a cluster holds %d cells with %d low and %d high ties, %.2f x %.2f um" \
    [llength $members] $low_ties $high_ties [expr {$cluster_width / double($dbu)}] \
    [expr {$cluster_height / double($dbu)}]]

# offsets from a nominal point, nearest first, for the search of a free box
set pitch [um $spare_pitch]
set move_limit [um $spare_move_limit]
set step_x [expr {20 * $site_width}]
set step_y [expr {2 * $row_height}]
set offsets {}
for {set dx [expr {-($move_limit / $step_x) * $step_x}]} {$dx <= $move_limit} {incr dx $step_x} {
    for {set dy [expr {-($move_limit / $step_y) * $step_y}]} {$dy <= $move_limit} {incr dy $step_y} {
        lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
}
set offsets [lsort -real -index 0 $offsets]

# the free box nearest to a point whose centre stays within reach of it
# in each axis; the taken box joins the keep-outs with a row of room
proc find_place {x y reach} {
    global offsets core site_width row_height cluster_width cluster_height keep_out
    foreach offset $offsets {
        lassign $offset distance dx dy
        if {abs($dx) > $reach || abs($dy) > $reach} continue
        set left [expr {[$core xMin] + (($x + $dx - $cluster_width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set bottom [expr {[$core yMin] + (($y + $dy - $cluster_height / 2 - [$core yMin]) / $row_height) * $row_height}]
        set right [expr {$left + $cluster_width}]
        set top [expr {$bottom + $cluster_height}]
        if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} continue
        if {[free_box $left $bottom $right $top]} {
            lappend keep_out [list [expr {$left - $row_height}] [expr {$bottom - $row_height}] \
                [expr {$right + $row_height}] [expr {$top + $row_height}]]
            return [list $left $bottom $distance]
        }
    }
    return ""
}

# grid points from half a pitch inside the core's south-west corner
set first_x [expr {[$core xMin] + $pitch / 2}]
set first_y [expr {[$core yMin] + $pitch / 2}]
set points [expr {([$core dx] - $pitch / 2) / $pitch + 1}]

# owner of each cell: a likely unit by its name, another unit of the
# core, or else the owner of a cell that its output feeds
set owner [dict create]
foreach inst $cells {
    set name [$inst getName]
    if {[regexp $spare_units $name]} {
        dict set owner $inst 1
    } elseif {[string match u_core.* $name]} {
        dict set owner $inst 0
    }
}
for {set pass 0} {$pass < 8} {incr pass} {
    set found 0
    foreach inst $cells {
        if {[dict exists $owner $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[dict exists $owner [$load getInst]]} {
                    dict set owner $inst [dict get $owner [$load getInst]]
                    incr found
                    break
                }
            }
            if {[dict exists $owner $inst]} break
        }
    }
    if {$found == 0} break
}

# clock root of each flop, through buffers and functional gates up to
# its scan-group gate
proc clock_root {pin} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} { return "" }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {[regexp {u_gate_(core|link|spi)[0-9][./]u_cell$} [$inst getName] -> root]} { return $root }
        set cell [[$inst getMaster] getName]
        if {[string match *gcp* $cell]} {
            set pin [$inst findITerm CLK]
        } elseif {[regexp {_(buf|inv)_} $cell]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set pin $iterm }
            }
        } else {
            return ""
        }
    }
    return ""
}
set roots {}
foreach inst $cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "spare cells: [$inst getName] is clocked from no scan-group gate"
    }
    set box [$inst getBBox]
    lappend roots [list [$box xCenter] [$box yCenter] $root]
}

# cells and their share in the likely units by grid square
set squares [dict create]
set likely [dict create]
foreach inst $cells {
    set box [$inst getBBox]
    set column [expr {int(floor(([$box xCenter] - $first_x) / double($pitch)))}]
    set row [expr {int(floor(([$box yCenter] - $first_y) / double($pitch)))}]
    if {$column < 0 || $row < 0 || $column >= $points - 1 || $row >= $points - 1} continue
    dict incr squares "$column $row"
    if {[dict exists $owner $inst] && [dict get $owner $inst]} {
        dict incr likely "$column $row"
    }
}

# clusters: every grid point, then the centres of the busy squares
set sites {}
for {set row 0} {$row < $points} {incr row} {
    for {set column 0} {$column < $points} {incr column} {
        lappend sites [format g%02d%02d $column $row] \
            [expr {$first_x + $column * $pitch}] [expr {$first_y + $row * $pitch}] $move_limit
    }
}
dict for {square count} $squares {
    lassign $square column row
    set share [expr {[dict exists $likely $square] ? [dict get $likely $square] / double($count) : 0.0}]
    if {$share < $spare_unit_share || $count < $spare_square_cells} continue
    puts [format "spare cells: square %d %d holds %d cells, %.0f%% in the likely units" \
        $column $row $count [expr {100 * $share}]]
    lappend sites [format c%02d%02d $column $row] \
        [expr {$first_x + $column * $pitch + $pitch / 2}] [expr {$first_y + $row * $pitch + $pitch / 2}] \
        [expr {$pitch / 4}]
}

set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set clusters 0
set cluster_roots [dict create]
set dropped {}
set spares {}
foreach {cluster x y reach} $sites {
    set place [find_place $x $y $reach]
    if {$place eq ""} {
        lappend dropped $cluster
        continue
    }
    lassign $place left bottom moved
    incr clusters
    if {$moved > 0} {
        puts [format "spare cells: %s moved %.1f um to the free box at %.2f %.2f" $cluster [expr {$moved / $dbu}] \
            [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
    }

    # The cluster's gate hangs on the root whose flops are most numerous in
    # the grid square around it, so that a fix of a link or SPI register
    # needs no change of root in its chain. Scan stitching then moves the
    # gate with its flops to the group gate of its band.
    set centre_x [expr {$left + $cluster_width / 2}]
    set centre_y [expr {$bottom + $cluster_height / 2}]
    set count [dict create core 0 link 0 spi 0]
    foreach flop $roots {
        lassign $flop flop_x flop_y root
        if {abs($flop_x - $centre_x) <= $pitch / 2 && abs($flop_y - $centre_y) <= $pitch / 2} {
            dict incr count $root
        }
    }
    set root core
    dict for {name flops} $count {
        if {$flops > [dict get $count $root]} { set root $name }
    }
    dict incr cluster_roots $root
    set group [expr {min(3, max(0, 4 * ($bottom - [$core yMin]) / [$core dy]))}]
    set group_clock [[[$block findInst u_core.u_clk_rst.u_gate_$root$group.u_cell] findITerm GCLK] getNet]
    set gated_clock [odb::dbNet_create $block spare_${cluster}_gclk]

    set loads [dict create L_LO {} L_HI {}]
    set ties [dict create L_LO {} L_HI {}]
    set flops {}
    set kept {}
    foreach member $layout {
        lassign $member master name row offset
        set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
        set y [expr {$bottom + $row * $row_height}]
        set x [expr {$left + $offset}]
        foreach segment [dict get $segments $y] {
            if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { $inst setOrient [lindex $segment 2] }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend spares $inst
        switch [spare_kind $master] {
            tie {
                dict lappend ties [expr {[$inst findITerm L_LO] ne "NULL" ? "L_LO" : "L_HI"}] $inst
                lappend kept $inst
                continue
            }
            "clock gate" {
                [$inst findITerm GCLK] connect $gated_clock
                set clock $group_clock
                set gate $inst
            }
            flop {
                set clock $gated_clock
                lappend flops $inst
            }
            default {
                set clock $gated_clock
                lappend kept $inst
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock }
                SCE { $iterm connect $scan_enable }
                SCD - GATE {}
                RESET_B { dict lappend loads L_HI $iterm }
                default { dict lappend loads L_LO $iterm }
            }
        }
    }

    # The gate's enable is the Q of the cluster's first flop, whose D is
    # tied low. A tied enable would be a constant to the timer, which then
    # leaves the flops unclocked in func and capture; this one closes the
    # gate for good at the first edge after power-up or shift.
    set enable [odb::dbNet_create $block spare_${cluster}_enable]
    [[lindex $flops 0] findITerm Q] connect $enable
    [$gate findITerm GATE] connect $enable

    # each tie takes at most the fanout limit, and the gates and ties keep
    # their cells and nets through every later repair
    foreach pin {L_LO L_HI} {
        set copy 0
        foreach tie [dict get $ties $pin] {
            set net [odb::dbNet_create $block spare_${cluster}_[expr {$pin eq "L_LO" ? "low" : "high"}]_$copy]
            [$tie findITerm $pin] connect $net
            set first [expr {$copy * $tie_fanout}]
            foreach iterm [lrange [dict get $loads $pin] $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            incr copy
        }
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}
global_connect
if {$clusters > $spare_cluster_limit} {
    error "spare cells: $clusters clusters, over the limit of $spare_cluster_limit"
}

# count and area by kind
set kinds [dict create]
set area [dict create]
foreach inst $spares {
    set master [$inst getMaster]
    set kind [spare_kind $master]
    dict incr kinds $kind
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + \
        [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "spare cells: $clusters clusters, [llength $dropped] points without a free box ([join $dropped {, }])"
puts "spare cells: clusters by root: $cluster_roots"
set total 0.0
dict for {kind count} $kinds {
    puts [format "spare cells: %-10s %5d cells %9.1f um2" $kind $count [dict get $area $kind]]
    set total [expr {$total + [dict get $area $kind]}]
}
puts [format "spare cells: %d cells, %.1f um2" [llength $spares] $total]

save_stage 5_spare_cells

# copy for the equivalence check, scan inputs tied low until the chains
# are stitched
set low [odb::dbNet_create $block scan_input_low]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_input_tie]
[$tie findITerm L_LO] connect $low
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} { $scan_input connect $low }
}
write_verilog -remove_cells $bond_pad $results/5_spare_cells.v
