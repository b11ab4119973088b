source $env(FLOW_DIR)/settings.tcl
source $env(FLOW_DIR)/backend.tcl
read_db $env(FLOW_IN)

# Port nets go back to signal nets without wires of their own: each port
# pin overlaps its pad's pin, which joins them, and the extraction would
# refuse a wire that lies inside a cell's pin.
foreach bterm [[ord::get_db_block] getBTerms] {
    [$bterm getNet] clearSpecial
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $results/reports/final_antennas.rpt

# Metal1 to Metal5 fill over the core, in narrow strips along each layer's
# direction: the routed core leaves gaps too narrow for the kit's fill
# squares to reach the window density. The kit's generator fills the rest
# of the die later, on the GDS.
density_fill -rules $env(FLOW_DIR)/metal_fill.json

save_stage 12_finish
file mkdir $results/final
write_def $results/final/$top.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells] $bond_pad] $results/final/$top.v
