include = "signoff/espanola_dcc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/netlist.v"
def = "build/flow/final/espanola_dcc.def"
gds = "build/flow/final/espanola_dcc.gds"

# pads' timing views beside the cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[power]
mode = "func"
workload = "test=workload"

[[timing.macro_pin]]
name = ["u_pad_out_d_*/pad", "u_pad_out_frame/pad", "u_pad_out_busy/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad"]
reason = "the board's 5 pF load lies above the output pads' 2.1 pF Liberty limit and inside their tables"
