set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set top espanola_dcc
set corner $env(PORT_CORNER)
set table $env(PORT_TABLE)
set name [file tail $table]
set_thread_count $env(FLOW_THREADS)

proc reject {reason} {
    puts "port timing: $::name: $reason"
    exit 1
}

# Every message of a reader is kept, and a warning fails the check like an
# error, because the timer drops what it cannot read with no more than a
# warning.
proc read_view {command file} {
    if {![file exists $file]} {
        reject "missing $file"
    }
    if {[catch {tee -variable messages [list $command $file]} error]} {
        reject "$command [file tail $file] failed: $error"
    }
    return [lsearch -all -inline -regexp [split $messages "\n"] {(?i)warning|error}]
}

proc refuse_complaints {file complaints} {
    if {[llength $complaints] > 0} {
        reject "[llength $complaints] warnings or errors while reading [file tail $file], the first: [lindex $complaints 0]"
    }
}

proc operating_point {file} {
    set channel [open $file]
    set header [read $channel 20000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*(-?[0-9.]+)} $header -> voltage]
        || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $header -> temperature]} {
        reject "no nominal voltage and temperature in [file tail $file]"
    }
    return [list $voltage $temperature]
}

source $env(FLOW_DIR)/liberty.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

if {[info exists env(PORT_MODEL)]} {
    # The model is the one cell of a board netlist. The board's drivers
    # come from the constraints, so the standard cells are the only other
    # library.
    refuse_complaints $env(PORT_LEF) [read_view read_lef $env(PORT_LEF)]
    set cell_library [lindex [liberty_files $corner] 0]
    read_liberty $cell_library
    refuse_complaints $env(PORT_MODEL) [read_view read_liberty $env(PORT_MODEL)]

    # the model must be of the corner whose cells drive it
    lassign [operating_point $env(PORT_MODEL)] model_voltage model_temperature
    lassign [operating_point $cell_library] voltage temperature
    if {$model_voltage != $voltage || $model_temperature != $temperature} {
        reject "[file tail $env(PORT_MODEL)] is at $model_voltage V and $model_temperature C,\
            the $corner corner's cells at $voltage V and $temperature C"
    }
    puts "port timing: model [file tail $env(PORT_MODEL)] at $model_voltage V and $model_temperature C,\
        cells [file tail $cell_library]"
    set cells [get_lib_cells -quiet */$top]
    if {[llength $cells] != 1} {
        reject "[llength $cells] library cells named $top"
    }

    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cells] {
        set pin_name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $pin_name -> bus bit]} {
            if {![dict exists $widths $bus] || $bit >= [dict get $widths $bus]} {
                dict set widths $bus [expr {$bit + 1}]
            }
        } else {
            dict set directions $pin_name [get_property $pin direction]
        }
    }
    set declarations {}
    set connections {}
    dict for {port direction} $directions {
        if {$direction ni {input output}} {
            reject "port $port of the model is $direction"
        }
        set range [expr {[dict exists $widths $port] ? "\[[expr {[dict get $widths $port] - 1}]:0\] " : ""}]
        lappend declarations "  $direction $range$port;"
        lappend connections ".$port\($port\)"
    }
    set board [file rootname $table]_board.v
    set file [open $board w]
    puts $file "module ${top}_board ([join [dict keys $directions] {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  $top u_chip ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $board
    link_design ${top}_board
} else {
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
    read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
    refuse_complaints $env(PORT_NETLIST) [read_view read_verilog $env(PORT_NETLIST)]
    link_design $top
    refuse_complaints $env(PORT_SPEF) [read_view read_spef $env(PORT_SPEF)]

    # the corners' wires differ only in the scale of their capacitance
    set channel [open $env(PORT_SPEF)]
    set header [read $channel 2000]
    close $channel
    if {![regexp -line {^\*C_UNIT ([0-9.]+) PF$} $header -> scale]} {
        reject "no capacitance unit in [file tail $env(PORT_SPEF)]"
    }
    if {![info exists env(PORT_CAPACITANCE)] || ![string is double -strict $env(PORT_CAPACITANCE)]} {
        reject "no capacitance scale given for the $corner corner"
    }
    if {$scale != $env(PORT_CAPACITANCE)} {
        reject "[file tail $env(PORT_SPEF)] scales capacitance by $scale, the $corner corner's wires by $env(PORT_CAPACITANCE)"
    }
    puts "port timing: libraries [lmap file [liberty_files $corner] {file tail $file}]"
    puts "port timing: wires [file tail $env(PORT_SPEF)], capacitance scaled by $scale"
}

# The black box has no inner pins, so constraints on them are dropped
# there. Such a pin is listed, and any other complaint fails.
set complaints [read_view read_sdc $env(PORT_SDC)]
if {[info exists env(PORT_MODEL)]} {
    set inner [lsearch -all -inline -regexp $complaints {pin '[^']+/[^']+' not found}]
    foreach line $inner {
        regexp {pin '([^']+)'} $line -> pin
        puts "port timing: constraint on inner pin $pin dropped"
    }
    set complaints [lsearch -all -inline -regexp -not $complaints {pin '[^']+/[^']+' not found}]
}
refuse_complaints $env(PORT_SDC) $complaints

# the grade's core period
set clock [get_clocks -quiet clk_core]
if {[llength $clock] == 0} {
    reject "clk_core is not defined in [file tail $env(PORT_SDC)]"
}
if {![info exists env(PORT_PERIOD)] || ![string is double -strict $env(PORT_PERIOD)]} {
    reject "no core period given for the grade"
}
set period [get_property $clock period]
if {abs($period - $env(PORT_PERIOD)) > 1e-4} {
    reject [format "clk_core has a period of %g ns in %s, the grade's is %g ns" $period [file tail $env(PORT_SDC)] $env(PORT_PERIOD)]
}
set_propagated_clock [all_clocks]

# worst path of each port, by group and check
set groups {
    link from {lnk_d[*] lnk_frame} {max min}
    output to {out_d[*] out_frame out_busy} {max min}
    spi_in from {spi_mosi spi_cs_n} {max min}
    spi_out to {spi_miso} {max min}
    reset from {rst_n} {max}
}

# The clock reconvergence credit is read from the report of each path,
# since the timer gives it to no query.
set report [open [file rootname $table].rpt w]
set out [open $table w]
puts $out "group\tcheck\tport\tslack_ns\tarrival_ns\trequired_ns\tclock_ns\tcredit_ns\tstartpoint\tendpoint"
foreach {group direction ports delays} $groups {
    foreach delay $delays {
        set check [dict get {max setup min hold} $delay]
        foreach port [get_ports $ports] {
            set paths [find_timing_paths -$direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
                -sort_by_slack]
            if {[llength $paths] == 0} {
                puts $out [join [concat $group $check [get_full_name $port] [lrepeat 5 none] none none] "\t"]
                continue
            }
            set path [lindex $paths 0]
            set startpoint [get_property $path startpoint]
            set endpoint [get_property $path endpoint]
            set slack [get_property $path slack]
            set figures {}
            foreach seconds [list [$path data_arrival_time] [$path data_required_time] [$path target_clk_delay]] {
                lappend figures [format %.4f [expr {$seconds * 1e9}]]
            }

            # a new report drops the paths found above
            tee -quiet -variable text [list report_checks -from $startpoint -to $endpoint -path_delay $delay \
                -format full_clock_expanded -fields {slew capacitance} -digits 4]
            set credit none
            foreach section [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end] {
                if {[regexp {(-?[0-9.]+) +slack \((?:MET|VIOLATED)\)} $section -> reported] && abs($reported - $slack) < 1e-4} {
                    regexp {(-?[0-9.]+) +-?[0-9.]+ +clock reconvergence pessimism} $section -> credit
                    puts $report "Startpoint:$section"
                    break
                }
            }
            if {$credit eq "none"} {
                reject "$group $check [get_full_name $port]: no clock reconvergence credit in the report of its path"
            }
            puts $out [join [list $group $check [get_full_name $port] [format %.4f $slack] {*}$figures \
                $credit [get_full_name $startpoint] [get_full_name $endpoint]] "\t"]
        }
    }
}
close $report
close $out

# a generated clock has its period once the paths are timed
foreach clock [all_clocks] {
    puts [format "port timing: clock %s period %g ns" [get_name $clock] [get_property $clock period]]
}
puts "port timing: $name written"
