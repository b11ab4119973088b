set top $env(GATES_TOP)
set out $env(GATES_OUT)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $env(GATES_THREADS)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# as in the chip's synthesis: no inferred clock gates, registers kept by
# name and polarity, and the wrapper's own gate cell held as instantiated
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate4sd* sg13g2_dllr* sg13g2_dlhr* sg13g2_dlhq* sg13g2_sdf* sg13g2_ebufn* sg13g2_einvn*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach setting $env(GATES_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top -language 1800-2017 {*}$parameters {*}$env(GATES_RTL)
set_dont_touch [get_cells -quiet -hierarchical {*u_gate_* *u_cell}]

synthesize -effort low -stages $out/stages

report_cell_usage > $out/cells.rpt
write_netlist $out/netlist.v
write_reference $out/reference.v
