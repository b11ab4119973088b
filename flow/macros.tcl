set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# lower left corner in um, snapped to the site and row grid of the core
proc put_macro {inst x y orient} {
    global core_x core_y site_width row_height dbu
    set x [expr {$core_x + floor(($x - $core_x) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y + floor(($y - $core_y) / $row_height + 1e-6) * $row_height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-28s %-3s at %9.2f %9.2f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# soft blockage in front of a pin edge, beyond the halo
proc pin_channel {inst depth} {
    global halo dbu
    set block [ord::get_db_block]
    set box [$inst getBBox]
    set h [expr {round($halo * $dbu)}]
    set d [expr {round(($halo + $depth) * $dbu)}]
    switch [$inst getOrient] {
        R0 { set area [list [$box xMin] [expr {[$box yMin] - $d}] [$box xMax] [expr {[$box yMin] - $h}]] }
        MX { set area [list [$box xMin] [expr {[$box yMax] + $h}] [$box xMax] [expr {[$box yMax] + $d}]] }
        R90 { set area [list [expr {[$box xMax] + $h}] [$box yMin] [expr {[$box xMax] + $d}] [$box yMax]] }
    }
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setSoft
}

set stage [dict create]
set bank [dict create]
foreach index {0 1 2 3} {
    dict set stage $index [find_macro "u_stage$index\[./\]u_macro$"]
    dict set bank $index [find_macro "u_bank$index\[./\]u_macro$"]
}
set coef [find_macro {u_coef[./]u_macro$}]

lassign [macro_size [dict get $stage 0]] stage_length stage_depth
lassign [macro_size [dict get $bank 0]] bank_width bank_height
lassign [macro_size $coef] coef_width coef_height

# staging pairs, with the link clock entering at the north-west corner
# between them; west pair turned so its pins face east, north pair upright
# with its pins facing south
set north_y [expr {$core_top - $stage_depth}]
set west_top [expr {$north_y - $staging_gap}]
put_macro [dict get $stage 1] $core_x [expr {$west_top - $stage_length}] R90
put_macro [dict get $stage 0] $core_x [expr {$west_top - 2 * $stage_length - $staging_gap}] R90
set north_x [expr {$core_x + $stage_depth + $staging_gap}]
put_macro [dict get $stage 2] $north_x $north_y R0
put_macro [dict get $stage 3] [expr {$north_x + $stage_length + $staging_gap}] $north_y R0

# event-buffer banks in an east column, each pair facing its channel, and
# the framer band between the column and the east pads
set receiver_band [expr {2 * $halo + 4 * $pin_channel}]
set column_top [expr {$north_y - $receiver_band}]
set pair_height [expr {2 * $bank_height + $bank_channel}]
set room [expr {$column_top - $core_y - $halo - 2 * $pair_height}]
if {$room < 2 * $halo} {
    error "macros: the bank column needs [expr {2 * $halo - $room}] um more core height"
}
set pair_gap [expr {min($room, 2 * $halo + $staging_gap)}]
set column_y [expr {$core_y + $halo}]
set column_x [expr {$core_right - $framer_band - $bank_width}]
foreach pair {0 1} {
    set y [expr {$column_y + $pair * ($pair_height + $pair_gap)}]
    put_macro [dict get $bank [expr {2 * $pair}]] $column_x $y MX
    put_macro [dict get $bank [expr {2 * $pair + 1}]] $column_x [expr {$y + $bank_height + $bank_channel}] R0
}

# A cell between the pairs reaches the rest of the core only along the
# gap, since the banks block Metal1 to Metal4 and Metal5 runs east to west,
# so a hard blockage keeps the gap for the routes that cross the column.
set below [[dict get $bank 1] getBBox]
set above [[dict get $bank 2] getBBox]
set gap_bottom [expr {[$below yMax] + round($halo * $dbu)}]
set gap_top [expr {[$above yMin] - round($halo * $dbu)}]
if {$gap_top > $gap_bottom} {
    odb::dbBlockage_create $block [$below xMin] $gap_bottom [$below xMax] $gap_top
}

# Coefficient macro at mid-height, pins facing the pipeline to its south.
# The corridor between it and the bank column also carries the routes
# between the two channel mouths, so it is a staging gap wider than the
# corridor on the staging side.
set centre_left [expr {$core_x + $stage_depth + $receiver_band}]
set centre_right [expr {$column_x - $receiver_band - $staging_gap}]
set coef_x [expr {($centre_left + $centre_right - $coef_width) / 2}]
set coef_y [expr {($core_y + $core_top) / 2}]
put_macro $coef $coef_x $coef_y R0

# halos by cut rows, and soft blockages over the pin edges
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach inst [concat [dict values $stage] [dict values $bank] $coef] {
    pin_channel $inst $pin_channel
}

# a macro must lie in the core, on the grid, apart from every other
set placed [concat [dict values $stage] [dict values $bank] $coef]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] leaves the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
            [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch $placed $inst] < 0} {
        error "macros: [$inst getName] has no place"
    }
}
