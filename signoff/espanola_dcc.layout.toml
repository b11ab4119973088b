# the kit's technology and cell views, with the pads and bond pads that the
# ring places; a whole run reads no pad view unless it is listed here
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[files]
synth = "build/flow/synth/netlist.v"
def = "$layout/espanola_dcc.def"
gds = "$layout/espanola_dcc.gds"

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

# the core period of the speed grade, which the functional constraints read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the sustained 200 kHz run, over the window in which every channel is above threshold;
# the shift workload's drop comes from the same file with -D power_mode=shift
# -D power_run=test=shift -D power_from=shift_start_ns -D power_to=shift_end_ns
[power]
mode = "$power_mode"
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"
# the supply pads are the only sources: a feed point on the core ring's centre line opposite the
# middle of each VDD and VSS pad (the ring-to-pad straps and the pad cells themselves are left out);
# the points follow the 3.0 outline, whose north ring lines lie at 2,452.76 um (VDD) and 2,437.76 um
# (VSS), whose east ring lines lie at 2,452.88 um and 2,437.88 um, and whose east pads stand at 2,469 um
sources.VDD = [["TopMetal1", 336.88, 1144.0], ["TopMetal2", 1333.0, 2452.76], ["TopMetal1", 2452.88, 1200.0], ["TopMetal2", 428.0, 336.88], ["TopMetal2", 2204.0, 336.88]]
sources.VSS = [["TopMetal1", 351.88, 1240.0], ["TopMetal2", 1450.0, 2437.76], ["TopMetal1", 2437.88, 1568.0], ["TopMetal2", 576.0, 351.88], ["TopMetal2", 2352.0, 351.88]]
# the pad supplies run only through the pad cells, so they are fed on each IO supply pad's own rail
sources.IOVDD = [["TopMetal2", 246.25, 1720.0], ["TopMetal2", 2542.75, 1292.0], ["TopMetal2", 1168.0, 246.25]]
sources.IOVSS = [["TopMetal2", 187.25, 1816.0], ["TopMetal2", 2601.75, 1476.0], ["TopMetal2", 1464.0, 187.25]]

[[timing.macro_pin]]
name = ["u_pad_out_d_*/pad", "u_pad_out_frame/pad", "u_pad_out_busy/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad"]
reason = "the board's 5 pF load lies above the output pads' 2.1 pF Liberty limit and inside their tables"

# board drivers of the clock, reset and mode pins
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "lnk_clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_sclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_8"

# the forwarded clock carries the board load
[[timing.port]]
name = "out_clk"
modes = ["func"]
load_ff = 5000

# tester budgets on the other pins in both test modes
[[timing.port]]
name = "lnk_frame"
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_mosi"
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_cs_n"
modes = ["shift", "capture"]
input_pct = [0.0, 20.0]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
output_pct = [0.0, 20.0]
load_ff = 5000

[[timing.port]]
name = "out_frame"
modes = ["shift", "capture"]
output_pct = [0.0, 20.0]
load_ff = 5000

[[timing.port]]
name = "out_busy"
modes = ["shift", "capture"]
output_pct = [0.0, 20.0]
load_ff = 5000

[[timing.port]]
name = "out_clk"
modes = ["shift", "capture"]
output_pct = [0.0, 20.0]
load_ff = 5000

# lockup latches that the chain stitching puts where a chain changes clock root
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of a root's segment for half a test-clock period where a chain passes to another root"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_link.align_loss_toggle", "u_core.g_link[*].u_link.aligned", "u_core.g_link[*].u_link.discard_toggle", "u_core.g_stage[*].u_stage_ctl.freed_gray", "u_core.g_stage[*].u_stage_ctl.written_gray", "u_core.u_regs.spi_ack_toggle", "u_core.u_rstseq.core_ready", "u_core.u_spi.req_toggle", "u_core.u_trig.refused_toggle", "u_core.u_trig.u_sync_ready.stage2", "u_core.u_regs.cfg_link_en", "u_core.u_regs.cfg_timeout_toggle"]
reason = "toggles, levels and Gray slot counts, each bit through a two-stage sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_addr", "u_core.u_spi.req_read", "u_core.u_spi.req_wdata"]
reason = "held words of an SPI request, read by the register file only once the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.spi_rdata"]
reason = "held read word, loaded into the SPI shift register at bit 15 only once the answer toggle has passed u_spi.u_sync_ack"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.cfg_link_timeout"]
reason = "held LINK_TIMEOUT word, loaded into the link side's copy only once its write toggle has passed u_trig.u_sync_timeout"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI frame logic is also held by spi_cs_n and, for a frame open during the reset, by u_clk_rst.frame_blocked until spi_cs_n rises, so the release of rst_n comes at least 40 ns (the 50 ns input budget less one core cycle) before the first spi_sclk edge of any frame that it lets through"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_clk_rst.frame_blocked"]
reason = "the flag is set by a core edge that sees rst_n and spi_cs_n low and cleared while spi_cs_n is high; it changes only while rst_n or spi_cs_n holds the frame logic in reset, and the clear's release finds its input equal to its output"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_clk_rst.frame_blocked"]
to = ["u_core.u_spi.*"]
reason = "frame_blocked only adds to the frame reset and changes only while rst_n or spi_cs_n already asserts it, so it never releases the frame logic itself"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_rstseq.link_hold", "u_core.u_clk_rst.u_sync_link.stage2"]
reason = "asserted at once and released through the reset synchronizers of each domain"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "test mode takes every reset from rst_n alone, and the tester holds it steady through capture"

# scan flops, chains, lockup latches and spare cells come after synthesis; in func scan_en is low
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin, adds the spare cells after global placement, stitches the chains by location, spare flops included, and moves each flop to its group's gate"

