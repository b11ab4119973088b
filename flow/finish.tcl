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

save_stage 12_finish
file mkdir $results/final
write_def $results/final/$top.def
write_verilog -remove_cells [concat $fill_cells [dict keys $decap_cells] $bond_pad] $results/final/$top.v
