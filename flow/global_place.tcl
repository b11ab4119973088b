source $env(FLOW_DIR)/settings.tcl
read_db $env(FLOW_IN)
read_constraints $env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

save_stage 5_global_place
