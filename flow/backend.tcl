# repair
set hold_margin 0.1

# Estimates before routing take the extraction rules as they stand, and
# sign-off scales their capacitance by 1.12 at the slow corner. On the
# packer's CRC loop that scaling took 0.24 ns between the global route's
# estimate and the routed wires, so repair ahead of routing keeps that much
# setup margin.
set setup_margin 0.25
set eco_hold_margin 0.05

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

# typical and fast corners beside the slow one that settings.tcl reads; the
# kit's fast SRAM views are characterized at -55 C and stand in for -40 C
set corners {slow typ fast}

proc library_names {pattern} {
    set names {}
    foreach lib [get_libs *] {
        set name [get_full_name $lib]
        if {[string match $pattern $name]} { lappend names $name }
    }
    return $names
}

# Each mode is timed at every corner that sign-off judges. The scan-in and
# phase pins reach their first flops ahead of the test clock's tree, which
# only the test modes show, so repair after the tree sees all three modes.
set repair_modes {func shift capture}
set repair_scenes {}
set constraints_dir [file dirname $env(FLOW_SDC)]

proc define_repair_scenes {{modes func}} {
    if {[llength $::repair_scenes] == 0} {
        foreach corner {typ fast} {
            foreach file [liberty_files $corner] { read_liberty $file }
        }
    }
    foreach mode $modes {
        read_constraints $::constraints_dir/$mode.sdc -mode $mode
        foreach corner $::corners {
            set scene ${mode}_$corner
            if {$scene in $::repair_scenes} continue
            define_scene $scene -mode $mode -liberty [library_names *_${corner}_*]
            lappend ::repair_scenes $scene
        }
    }
    set_mode func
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
proc read_built_constraints {} {
    set ::clock_tree_built 1
    define_repair_scenes $::repair_modes
    foreach mode $::repair_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Routed wires as sign-off reads them, whose capacitance it scales by
# corner. Read once for every scene, the file would give the slow corner
# too little load and the fast one too much.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_routed_parasitics {spef} {
    set file [open $spef]
    set text [read $file]
    close $file
    foreach corner $::corners {
        set scale [dict get $::capacitance_scale $corner]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "parasitics $spef: no capacitance unit of 1 PF"
        }
        set corner_spef [file rootname $spef]_$corner.spef
        set file [open $corner_spef w]
        puts -nonewline $file $scaled
        close $file
        foreach scene $::repair_scenes {
            if {[string match *_$corner $scene]} {
                read_spef -corner $scene $corner_spef
            }
        }
    }
}

proc report_scenes {label} {
    foreach scene $::repair_scenes {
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
            foreach scene {func_slow func_fast} {
                with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
                if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                    puts $out "$clock\t$scene\t[get_full_name $pin]\t$cell\t[expr {($early + $late) / 2}]"
                }
            }
        }
    }
    close $out
}
