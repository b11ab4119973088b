set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top espanola_dcc
set results $env(FLOW_RESULTS)

set_thread_count $env(FLOW_THREADS)

# macros of the design
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# physical views, the same that sign-off reads
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# slow corner, at which placement is judged
source $env(FLOW_DIR)/liberty.tcl
foreach file [liberty_files slow] {
    read_liberty $file
}

# floorplan targets; timing-driven placement and its repair add about 7%
# to the cell area after the scan swap, and utilization is held on the
# placed design
set utilization 0.56
set placement_growth 1.07

# The outline is fixed at the RTL freeze of release 3.0 (546 rows, a core
# of 2,063.88 um a side), which holds the placed design with the memory
# self-test at 56%, so that a later change of the logic keeps the die, the
# pad ring and the pinout. Releases 1.2 to 2.1 had 536 rows. The floorplan
# still derives the side from the netlist and prints it beside the fixed one.
set core_rows 546
set seal_margin 140.0
set pad_depth 180.0
set bond_pad bondpad_70x70
set bond_pad_size 70.0
set ring_space 40.0
set halo 20.0
set pin_channel 25.0
set staging_gap 60.0
set bank_channel 90.0
set framer_band 100.0

# placement
set place_density 0.50

# spare cells for metal-only changes: one cluster on each point of a square
# grid, moved off keep-outs by up to the limit in each axis, and one more at
# the centre of a grid square that holds enough cells and in which the units
# most likely to change hold the given share of them
set spare_pitch 250.0
set spare_move_limit 375.0
set spare_row_width 30.0
set spare_channel_gap 100.0
set spare_unit_share 0.75
set spare_square_cells 500
set spare_cluster_limit 90
set spare_units {^u_core\.(u_regs|u_seq|u_pack|u_framer|g_link\[[0-9]+\]\.u_link)\.}
set spare_mix {
    sg13g2_nand2_1 2
    sg13g2_nand3_1 1
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_inv_1 2
    sg13g2_buf_2 1
    sg13g2_buf_4 1
    sg13g2_xor2_1 1
    sg13g2_mux2_1 1
    sg13g2_sdfrbp_1 1
    sg13g2_sdfrbpq_1 1
    sg13g2_slgcp_1 1
}
set tie_fanout 8

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5

# cells the layout may add
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1}
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_latch sg13g2_dllrq_1
set chains_per_group 4
set groups 4

# A stage fails on any warning while the constraints are read. The note
# that a mode has several scenes (STA-1556) comes from going back to the
# mode of commands, not from the file.
proc read_constraints {sdc args} {
    utl::teeStringBegin
    read_sdc {*}$args $sdc
    set log [utl::teeStringEnd]
    foreach line [split $log "\n"] {
        if {[string match {*STA-1556*} $line]} continue
        if {[regexp -nocase {^\[?(warning|error)} $line]} {
            error "constraints $sdc: $line"
        }
    }
}

# a forwarded clock's own port is no endpoint
proc require_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set log [utl::teeStringEnd]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set gaps {}
    set listing 0
    foreach line [split $log \n] {
        if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
            set listing 1
        } elseif {[regexp {^Warning} $line]} {
            lappend gaps $line
            set listing 0
        } elseif {$listing && [string trim $line] ne "" && [lsearch -exact $clock_ports [string trim $line]] < 0} {
            lappend gaps "unconstrained endpoint [string trim $line]"
        }
    }
    if {[llength $gaps]} {
        error "constraints leave a gap: [lindex $gaps 0] ([llength $gaps] in all)"
    }
}

proc save_stage {name} {
    write_db $::results/$name.odb
}
