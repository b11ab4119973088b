source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)
read_constraints $env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# memory self-test registers by the data flow: each compare group's
# registers in front of the BIST pins that they drive, beyond the halo and
# the pin channel, the bank groups at the mouths of their channels, where
# the bank output registers that they compare also sit, and the controller
# at the middle of the groups, since its one operation a cycle goes to all
# of them. They are held while the placer pulls their logic to them, then
# freed for legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bist_offset [expr {round(($halo + $pin_channel + 10.0) * $dbu)}]

proc bist_pins_centre {macro} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {![string match *BIST* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found px py
        if {!$found} continue
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
    }
    if {$count == 0} {
        error "global_place: [$macro getName] has no placed BIST pin"
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc bist_front {macro} {
    global bist_offset
    lassign [bist_pins_centre $macro] x y
    set box [$macro getBBox]
    switch [$macro getOrient] {
        R0 { return [list $x [expr {[$box yMin] - $bist_offset}]] }
        MX { return [list $x [expr {[$box yMax] + $bist_offset}]] }
        R90 { return [list [expr {[$box xMax] + $bist_offset}] $y] }
    }
    error "global_place: [$macro getName] has an unexpected orientation"
}

# a generate index may be stored with or without an escape
proc bist_registers {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0} {
        error "global_place: no register matches $pattern"
    }
    return $found
}

proc bist_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "global_place: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

set bist_targets [dict create]
foreach index {0 1 2 3} {
    dict set bist_targets [format {^u_core\.g_mbist_stage\\?\[%d\\?\]\.u_mbist_stage\.} $index] \
        [bist_front [bist_macro "u_stage$index\[./\]u_macro$"]]
}
dict set bist_targets {^u_core\.u_mbist_coef\.} [bist_front [bist_macro {u_coef[./]u_macro$}]]
foreach pair {0 1} {
    set lower [[bist_macro "u_bank[expr {2 * $pair}]\[./\]u_macro$"] getBBox]
    set upper [[bist_macro "u_bank[expr {2 * $pair + 1}]\[./\]u_macro$"] getBBox]
    dict set bist_targets [format {^u_core\.g_mbist_bank\\?\[%d\\?\]\.u_mbist_bank\.} $pair] \
        [list [expr {[$lower xMin] - $bist_offset}] [expr {([$lower yMax] + [$upper yMin]) / 2}]]
}

set sum_x 0
set sum_y 0
dict for {prefix target} $bist_targets {
    set sum_x [expr {$sum_x + [lindex $target 0]}]
    set sum_y [expr {$sum_y + [lindex $target 1]}]
}
set count [dict size $bist_targets]
set middle_x [expr {$sum_x / $count}]
set middle_y [expr {$sum_y / $count}]

# The middle falls on u_coef, whose east corridor carries the routes between
# the bank channel mouths, so the controller goes to the macro's west side,
# where global route leaves the corridor half used.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$middle_x > [$box xMin] - $bist_offset && $middle_x < [$box xMax] + $bist_offset &&
        $middle_y > [$box yMin] - $bist_offset && $middle_y < [$box yMax] + $bist_offset} {
        set middle_x [expr {[$box xMin] - $bist_offset}]
    }
}
dict set bist_targets {^u_core\.u_mbist\.} [list $middle_x $middle_y]

# each group's registers in a block of rows around its target
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held {}
dict for {prefix target} $bist_targets {
    lassign $target x y
    set registers [bist_registers $prefix]
    set columns 8
    set index 0
    foreach inst $registers {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$x + ($column - $columns / 2) * $width}] [expr {$y + ($row - 2) * $row_height}]
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr index
    }
    puts [format "global_place: %3d registers of %s at %.1f %.1f" [llength $registers] $prefix \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Each staging buffer's read register in front of the port B output pin
# that drives it: placed by its fan-in alone it landed up to 465 um from
# that pin, and the read takes most of the cycle in the macro.
proc read_register_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            return $inst
        }
    }
    return ""
}

set read_offset [expr {$bist_offset + 2 * $row_height}]
foreach index {0 1 2 3} {
    set macro [bist_macro "u_stage$index\[./\]u_macro$"]
    set box [$macro getBBox]
    set count 0
    foreach iterm [$macro getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set register [read_register_of [$iterm getNet]]
        if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} continue
        lassign [$iterm getAvgXY] found px py
        switch [$macro getOrient] {
            R0 { set at [list [expr {round($px)}] [expr {[$box yMin] - $read_offset}]] }
            MX { set at [list [expr {round($px)}] [expr {[$box yMax] + $read_offset}]] }
            R90 { set at [list [expr {[$box xMax] + $read_offset}] [expr {round($py)}]] }
        }
        $register setLocation {*}$at
        $register setPlacementStatus FIRM
        lappend held $register
        incr count
    }
    if {$count != 32} {
        error "global_place: $count of 32 read registers of [$macro getName] found"
    }
}
puts "global_place: the staging read registers held at their output pins"

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# output registers and their buffers beside their pads, in the east band,
# so that out_d leaves from where out_clk does and each scan chain ends
# next to its scan-out pad
set east [expr {[[$block getCoreArea] xMax] - round($pin_channel * $dbu)}]
foreach pad [$block getInsts] {
    if {![string match u_pad_out_* [$pad getName]]} continue
    set box [$pad getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [[$pad findITerm c2p] getNet]
    while {$net ne "NULL"} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq ""} break
        set inst [$source getInst]
        set cell [[$inst getMaster] getName]
        $inst setLocation [expr {$east - [[$inst getMaster] getWidth]}] $y
        if {![regexp {_(buf|inv)_} $cell]} break
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

save_stage 5_global_place
