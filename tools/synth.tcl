set top $env(FLOW_TOP)
set out $env(SYNTH_OUT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $env(FLOW_THREADS)

# slow corner views, the files that the layout and sign-off read
source $env(FLOW_DIR)/liberty.tcl
foreach file [liberty_files slow] {
    read_liberty $file
}

# process wires, or the library's wire load model is taken
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $env(FLOW_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# pads and clock gates come only from the RTL's own instances, and the
# flops are kept to cells that have a scan twin
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq* sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn*}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_layout_estimate -no_port_buffers

# registers pair by name with the RTL and store its value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top -language 1800-2017 {*}$env(RTL_FILES)
read_sdc -read_dir $env(SDC_HELPERS) $env(SYNTH_SDC)

# supply pads, clock gates and clock muxes have no logic worth keeping
# to the synthesizer, so hold them as instantiated
set_dont_touch [get_cells -quiet {u_pad_*}]
set_dont_touch [get_cells -quiet -hierarchical {*u_gate_* *u_mux_* *u_cell}]

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/netlist.v
write_reference $out/reference.v
