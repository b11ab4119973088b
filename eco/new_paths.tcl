set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# the final layout at one corner, with the parasitics of its own final
# timing run
set corner $env(TIMING_CORNER)
set corner_names {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cells pads memories
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $env(FINAL_DEF)
read_spef $env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# Each path through a spare cell that the change uses, worst setup and
# hold, point by point: pin, cell, arrival and the wire length to it.
set out [open $env(PATHS_OUT) w]
puts $out "check\tpath\tpin\tcell\tarrival_ns\tslack_ns"
set used [open $env(ECO_USED)]
gets $used
set number 0
while {[gets $used line] >= 0} {
    set inst [lindex [split $line "\t"] 0]
    set outputs [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"]
    foreach pin $outputs {
        if {[llength [get_nets -quiet -of_objects $pin]] == 0} continue
        foreach check {max min} {
            foreach path [find_timing_paths -through $pin -path_delay $check -group_path_count 1] {
                incr number
                set slack [get_property $path slack]
                foreach point [get_property $path points] {
                    set point_pin [get_property $point pin]
                    puts $out "$check\t$number\t[get_full_name $point_pin]\t[get_property [get_cells -of_objects $point_pin] ref_name]\t[get_property $point arrival]\t$slack"
                }
            }
        }
    }
}
close $used
close $out
puts "new paths: $number at $corner"
