source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)
read_constraints $env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# output registers and their buffers beside their pads, in the east band,
# so that out_d leaves from where out_clk does and each scan chain ends
# next to its scan-out pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
