# repair
set hold_margin 0.1

# routing: capacity kept back on each layer, the lower ones crowded by
# pin access
set layer_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 30

# decap by the drop map, before detailed routing; its capacitance per cell
# (pF) is an estimate from the gate area of the cell's layout
set decap_cells {sg13g2_decap_8 0.016 sg13g2_decap_4 0.008}
set decap_target 100.0

# finishing: fill cells alone, since decap placed after routing can break
# spacing to wires
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# fast corner beside the slow one that settings.tcl reads; the kit's
# fast SRAM views are characterized at -55 C and stand in for -40 C
set fast_files [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $macros {
    lappend fast_files $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

proc library_names {pattern} {
    set names {}
    foreach lib [get_libs *] {
        set name [get_full_name $lib]
        if {[string match $pattern $name]} { lappend names $name }
    }
    return $names
}

proc define_repair_scenes {} {
    foreach file $::fast_files { read_liberty $file }
    define_scene slow -liberty [library_names *_slow_*]
    define_scene fast -liberty [library_names *_fast_*]
}

# tool-specific settings live beside the tool's other files
proc tool_hook {name} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
        uplevel #0 [list source $file]
    }
}

# constraints once the tree stands, so port budgets count from the
# mean arrival at the port registers
proc read_built_constraints {sdc} {
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
}

proc report_scenes {label} {
    foreach scene {slow fast} {
        puts "$label: $scene"
        report_checks -path_delay min_max -scenes $scene -format slack_only
    }
    report_tns
    report_worst_slack -max
    report_worst_slack -min
}

# clock arrival at every register clock pin of the functional clocks,
# midway between early and late, read by the skew script
proc write_clock_arrivals {file} {
    set out [open $file w]
    puts $out "clock\tscene\tpin\tcell\tarrival_ns"
    foreach clock {clk_core clk_link clk_spi} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            foreach scene {slow fast} {
                with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
                if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    puts $out "$clock\t$scene\t[get_full_name $pin]\t$cell\t[expr {($early + $late) / 2}]"
                }
            }
        }
    }
    close $out
}
