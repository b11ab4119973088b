set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $env(KIT_TIMING_DIR)
set mode $env(KIT_TIMING_MODE)
set corner $env(TIMING_CORNER)
set session ${mode}_$corner

# Every warning while the views and constraints are read stops the session,
# because a cell or object that was skipped leaves paths out of the slack.
proc quietly {what command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$what: $message"
    }
    foreach line [split $log \n] {
        if {[regexp -nocase {^\[?(warning|error)} $line]} {
            error "$what: $line"
        }
    }
}

# sign-off's views, with the kit's own revision of the cells
source $env(FLOW_DIR)/liberty.tcl
set files [liberty_files $corner]
set at [lsearch -all -glob $files */sg13g2_stdcell_*.lib]
if {[llength $at] != 1} {
    error "liberty_files $corner: [llength $at] cell views, one expected"
}
set cells $kit/sg13g2_stdcell/lib/[file tail [lindex $files $at]]
set file [open $cells]
set head [read $file 4000]
close $file
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> revision]} {
    error "$cells: no revision line"
}
if {$revision ne $env(KIT_TIMING_REVISION)} {
    error "$cells is revision $revision, not $env(KIT_TIMING_REVISION)"
}
lset files $at $cells
foreach file $files {
    quietly "liberty [file tail $file]" [list read_liberty $file]
}

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $env(KIT_TIMING_DEF)

# routed wires, scaled for the corner as sign-off scales them
quietly "parasitics" [list read_spef $env(KIT_TIMING_SPEF)]

# the mode as sign-off sets it up
quietly "constraints $env(KIT_TIMING_SDC)" [list read_sdc $env(KIT_TIMING_SDC)]
set_propagated_clock [all_clocks]

# A forwarded clock's own port is no endpoint. In the test modes the
# constraints take the hold check off the paths from rst_n, and the timer
# then lists their ends although each keeps its setup check.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set log [utl::teeStringEnd]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set listing 0
foreach line [split $log \n] {
    set name [string trim $line]
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
        set listing 1
    } elseif {[regexp {^Warning} $line]} {
        error "$session: $line"
    } elseif {$listing && $name ne "" && $name ni $clock_ports} {
        set paths [find_timing_paths -path_delay max -to $name]
        if {![llength $paths] || abs([get_property [lindex $paths 0] slack]) > 1e6} {
            error "$session: unconstrained endpoint $name"
        }
        puts "$session: setup check alone at $name"
    }
}

proc require_path {report} {
    set file [open $report]
    set text [read $file]
    close $file
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        error "$report holds no path"
    }
}

# Setup is judged at the slow corner alone, hold at every corner.
set checks {hold}
if {$corner eq "slow"} {
    set checks {setup hold}
}
set summary {}
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set worst [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        error "$session: no $check path"
    }
    set slack [get_property [lindex $worst 0] slack]
    if {abs($slack) > 1e6} {
        error "$session: $check slack $slack is unconstrained"
    }
    set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
    set failing [llength [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]]
    lappend summary [join [list $mode $corner $check [format %.4f $slack] $failing $endpoint] \t]

    set report $out/${session}_$check.rpt
    report_checks -path_delay $side -group_count 20 -fields {slew capacitance fanout} -digits 3 > $report
    require_path $report
}

if {$session eq "func_slow"} {
    # setup slack of every endpoint, in the table of the final timing
    set file [open $out/endpoints_slow.tsv w]
    puts $file "endpoint\tstartpoint\tslack_ns"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set startpoint [get_full_name [get_property $path_end startpoint]]
        puts $file "$endpoint\t$startpoint\t[format %.4f [get_property $path_end slack]]"
    }
    close $file

    # worst path into the packer's CRC register, stage by stage
    set crc [get_pins -quiet {u_core.u_pack.crc_state[*]*/D}]
    if {![llength $crc]} {
        error "$session: no CRC register found"
    }
    set report $out/${session}_crc.rpt
    report_checks -path_delay max -to $crc -format full_clock_expanded -fields {slew capacitance fanout input_pins} \
        -digits 3 > $report
    require_path $report
}

set file [open $out/$session.tsv w]
puts $file [join $summary \n]
close $file
puts "kit timing: $session\n[join $summary \n]"
