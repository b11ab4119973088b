set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set results $env(FLOW_RESULTS)

# The open timer and extractor that sign-off runs, one corner a session,
# since a forwarded clock's latency mixes corners in one session.
set corner $env(TIMING_CORNER)
source $env(FLOW_DIR)/liberty.tcl
foreach file [liberty_files $corner] {
    read_liberty $file
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $env(FINAL_DEF)

# the scaled extraction that the final timing wrote for this corner
read_spef $results/reports/final_$corner.spef
set ::clock_tree_built 1
read_sdc $env(OFFSET_SDC)

# arrival of every register's active edge, from sign-off's own helper
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

set mode $env(OFFSET_MODE)

# registers next to each port against the mean arrival of their clock,
# midway between early and late as the port budgets count it
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set means [dict create]
dict for {clock pins} $latencies {
    set times {}
    dict for {pin corners} $pins { lappend times [lindex [dict values $corners] 0] }
    dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set out [open $results/reports/port_offsets_${mode}_$corner.tsv w]
puts $out "mode\tcorner\tport\tregister\tclock\toffset_ns"
set worst 0.0
foreach port [get_ports {lnk_d[*] lnk_frame out_d[*] out_frame out_busy}] {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 64 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 64 -endpoint_path_count 4]
        set side startpoint
    }
    foreach path $paths {
        set end [get_property $path $side]
        set cell [get_cells -quiet -of_objects $end]
        if {$cell eq ""} continue
        foreach clock_pin [get_pins -quiet -of_objects $cell] {
            dict for {clock pins} $latencies {
                if {![dict exists $pins $clock_pin]} continue
                set at [lindex [dict values [dict get $pins $clock_pin]] 0]
                set offset [expr {($at - [dict get $means $clock]) * 1e9}]
                set worst [expr {max($worst, abs($offset))}]
                puts $out "$mode\t$corner\t[get_full_name $port]\t[get_full_name $clock_pin]\t$clock\t[format %.4f $offset]"
            }
        }
    }
}
close $out
puts [format "port offsets: %s at %s, largest %.3f ns from the mean" $mode $corner $worst]
