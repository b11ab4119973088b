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

# The rules hold one model; sign-off scales its capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, so the SPEF is read back scaled.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $results/reports/final_$corner.spef
write_spef $spef
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set file [open $spef]
set text [read $file]
close $file
regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)

# arrival of every register's active edge, from sign-off's own helper
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

puts "routed: $corner"
report_checks -path_delay min_max -format slack_only
report_tns
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_count 20 -fields {slew capacitance fanout} > $results/reports/final_setup_$corner.rpt
report_checks -path_delay min -group_count 20 > $results/reports/final_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_limits_$corner.rpt

# setup slack of every endpoint, beside sign-off's own table
set out [open $results/reports/final_endpoints_$corner.tsv w]
puts $out "endpoint\tstartpoint\tslack_ns"
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    puts $out "$endpoint\t$startpoint\t[format %.4f [get_property $path_end slack]]"
}
close $out

# slowest edge at a register clock pin
set slowest 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
        set slowest $slew
        set where [get_full_name $pin]
    }
}
puts [format "clock pin slew: %.3f ns at %s" $slowest $where]

# clock arrival of every register, midway between early and late, as the
# port budgets count it, for the skew script
set out [open $results/reports/final_arrivals_$corner.tsv w]
puts $out "clock\tscene\tpin\tcell\tarrival_ns"
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set cell [[[$pin instance] cell] name]
        dict for {scene seconds} $corners {
            puts $out "$clock\t$corner\t[get_full_name $pin]\t$cell\t[format %.4f [expr {$seconds * 1e9}]]"
        }
    }
}
close $out
