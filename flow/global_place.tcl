source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)
read_constraints $env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 5_global_place

# copy for the equivalence check, scan inputs tied low until the chains
# are stitched
set block [ord::get_db_block]
set low [odb::dbNet_create $block scan_input_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_input_tie]
[$tie findITerm L_LO] connect $low
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} { $scan_input connect $low }
}
write_verilog $results/5_global_place.v
