set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set results $env(FLOW_RESULTS)
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# slow corner only, from the scaled extraction of final_timing.tcl
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $env(FINAL_DEF)
read_spef $results/reports/final_slow.spef
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# worst path of every endpoint within the window, for scripts/path_classes.py
set window $env(PATH_WINDOW)
set out [open $env(PATH_TABLE) w]
puts $out "slack_ns\tstart\tend\tstart_clock\tend_clock"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $window] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock -
    set end_clock -
    catch {set start_clock [get_name [get_property $path startpoint_clock]]}
    catch {set end_clock [get_name [get_property $path endpoint_clock]]}
    puts $out [format "%.4f\t%s\t%s\t%s\t%s" [get_property $path slack] $start $end $start_clock $end_clock]
}
close $out
