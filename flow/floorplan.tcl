source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/pad_ring.tcl

read_verilog $env(FLOW_NETLIST)
link_design $top
read_constraints $env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# area after the scan swap, which the core is sized for
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isPad]} continue
    if {[dict exists $scan_twins $name]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $name]]
        incr flops
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# one lockup latch where a chain changes clock root, at most two a chain
set lockup [[ord::get_db] findMaster $lockup_latch]
set lockup_area [expr {[$lockup getWidth] * [$lockup getHeight] / double($dbu * $dbu)}]
set cell_area [expr {$cell_area + 2 * $chains_per_group * $groups * $lockup_area}]

# square core on the row and site grid
set site {}
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite CoreSite]] ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set side [expr {sqrt(($cell_area * $placement_growth + $macro_area) / $utilization)}]
puts [format "floorplan: derived core side %.2f um, %d rows, against the fixed %d" \
    $side [expr {round($side / $row_height)}] $core_rows]
set rows $core_rows
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_height / $site_width) * $site_width}]

# margins on a common multiple of site and row, so the core lands on its grid
set grid [expr {63 * $site_width}]
set margin [expr {ceil(($seal_margin + $pad_depth + $ring_space) / $grid) * $grid}]
set die_side [expr {max($core_width, $core_height) + 2 * $margin}]
set die_width $die_side
set die_height $die_side

puts [format "floorplan: %d flops, cells %.0f um2 after scan, macros %.0f um2" $flops $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area * $placement_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad ring
dict for {side names} $pad_sides {
    set length [expr {[llength $names] * 80.0}]
    set room [expr {$die_width - 2 * ($seal_margin + $pad_depth)}]
    if {$length > $room} {
        error "pad ring: $side side needs $length um and has $room"
    }
}

make_fake_io_site -name io_corner -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site io_corner -offset $seal_margin

place_pads -row IO_WEST [dict get $pad_sides west]
place_pads -row IO_NORTH [dict get $pad_sides north]
place_pads -row IO_EAST [dict get $pad_sides east]
place_pads -row IO_SOUTH [dict get $pad_sides south]
place_corners sg13g2_Corner

# pad fill closes the supply rails of the ring, and no two pads abut,
# since some supply pads break the kit's rules where they touch another
set pad_fill {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fill
}
global_connect
connect_by_abutment

# the kit's bond pad on every pad, outside its outer edge, between the
# ring and the seal ring
place_bondpad -bond $bond_pad -offset [list [expr {(80.0 - $bond_pad_size) / 2}] [expr {-$bond_pad_size}]] u_pad_*

# Placing the bond pads also makes them pins of their nets, and ports of
# the supplies. Signals stay on Metal1 to Metal5 and the netlist has no
# supply ports, so those pins and ports come off; the ports get their pins
# on the pads below.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        odb::dbBTerm_destroy $bterm
    }
}
remove_io_rows

# the wire from a pad to its port is the pad's own, and no repair may buffer it
foreach bterm [$block getBTerms] {
    [$bterm getNet] setDoNotTouch 1
}

# out_clk leaves through a buffer of its own, which buffer removal would
# otherwise merge into the divider's net
set clock_driver [$block findInst u_core.u_clk_rst.u_out_clk_buf.u_cell]
if {$clock_driver eq "NULL"} {
    error "floorplan: no out_clk driver"
}
$clock_driver setDoNotTouch 1

# each port's pin on the Metal5 shape of its pad's bond pin, since
# signals stay on Metal1 to Metal5
set pin_layer [$tech findLayer Metal5]
foreach bterm [$block getBTerms] {
    set pad ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set pad $iterm }
    }
    if {$pad eq ""} {
        error "pad ring: port [$bterm getName] reaches no pad"
    }
    set transform [[$pad getInst] getTransform]
    foreach mpin [[$pad getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $pin_layer} continue
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            $transform apply $box
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}

source $env(FLOW_DIR)/macros.tcl

save_stage 2_floorplan
