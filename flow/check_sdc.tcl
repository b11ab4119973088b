set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set top espanola_dcc
set sdc $env(CHECK_SDC)
set name [file tail $sdc]

proc reject {reason} {
    puts "sdc check: $::name: $reason"
    exit 1
}

# final netlist at the slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
source $env(FLOW_DIR)/liberty.tcl
foreach file [liberty_files slow] {
    read_liberty $file
}
read_verilog $env(CHECK_NETLIST)
link_design $top
read_spef $env(CHECK_SPEF)

# Every message of the reader is kept, and a warning fails the check like
# an error, because a constraint whose object is not found is dropped with
# no more than a warning.
puts "sdc check: reading $sdc"
if {[catch {tee -variable messages [list read_sdc $sdc]} error]} {
    reject "read_sdc failed: $error"
}
set complaints [lsearch -all -inline -regexp [split $messages "\n"] {(?i)warning|error}]
if {[llength $complaints] > 0} {
    reject "[llength $complaints] warnings or errors while reading, the first: [lindex $complaints 0]"
}

# clocks and the grade's period
if {[llength [all_clocks]] == 0} {
    reject "no clock is defined"
}
if {[info exists env(CHECK_CLOCK)]} {
    set clock [get_clocks -quiet $env(CHECK_CLOCK)]
    if {[llength $clock] == 0} {
        reject "$env(CHECK_CLOCK) is not defined"
    }
    set period [get_property $clock period]
    if {abs($period - $env(CHECK_PERIOD)) > 1e-4} {
        reject [format "%s has a period of %g ns, the grade's is %g ns" $env(CHECK_CLOCK) $period $env(CHECK_PERIOD)]
    }
}

# worst slack, for information
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach clock [all_clocks] {
    puts [format "sdc check: clock %-10s period %g ns" [get_name $clock] [get_property $clock period]]
}

puts "sdc check: $name passed"
