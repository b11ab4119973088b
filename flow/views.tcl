set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set top espanola_dcc
set views $env(VIEW_DIR)
set grade $env(VIEW_GRADE)
set corner $env(VIEW_CORNER)
set_thread_count $env(FLOW_THREADS)

# physical views of the final layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_def $env(VIEW_DEF)

# one corner a session, so that no view takes another corner's delays
source $env(FLOW_DIR)/liberty.tcl
foreach file [liberty_files $corner] {
    read_liberty $file
}

# timing model of one grade from the extracted wires
read_spef $env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
set_propagated_clock [all_clocks]
set model ${top}_${grade}_$corner
write_timing_model -library_name $model $views/$model.lib

# abstract of the die
if {[info exists env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $env(VIEW_LEF)
}
