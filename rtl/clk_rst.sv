module clk_rst (
  input  logic       clk_core_pin,
  input  logic       lnk_clk_pin,
  input  logic       spi_sclk_pin,
  input  logic       rst_n_pin,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  input  logic [3:0] group_enable,
  input  logic       link_hold,
  output logic [3:0] clk_core_g,
  output logic [3:0] clk_link_g,
  output logic [3:0] clk_spi_g,
  output logic       core_rst_n,
  output logic       link_rst_n,
  output logic       link_config_rst_n,
  output logic       spi_rst_n,
  output logic       spi_frame_rst_n,
  output logic       out_phase,
  output logic       out_clk_pin
);

  logic clk_link_root;
  logic clk_spi_root;
  logic core_sync_n;
  logic link_sync_n;
  logic link_config_sync_n;
  logic spi_sync_n;
  logic out_div;

  // test-mode roots
  clock_mux u_mux_link (
    .clk_func(lnk_clk_pin),
    .clk_test(clk_core_pin),
    .select_test(test_mode),
    .clk_out(clk_link_root)
  );

  clock_mux u_mux_spi (
    .clk_func(spi_sclk_pin),
    .clk_test(clk_core_pin),
    .select_test(test_mode),
    .clk_out(clk_spi_root)
  );

  // scan-group gates, one per root and group
  clock_gate u_gate_core0 (.clk(clk_core_pin), .enable(group_enable[0]), .test_enable(1'b0), .gated_clk(clk_core_g[0]));
  clock_gate u_gate_core1 (.clk(clk_core_pin), .enable(group_enable[1]), .test_enable(1'b0), .gated_clk(clk_core_g[1]));
  clock_gate u_gate_core2 (.clk(clk_core_pin), .enable(group_enable[2]), .test_enable(1'b0), .gated_clk(clk_core_g[2]));
  clock_gate u_gate_core3 (.clk(clk_core_pin), .enable(group_enable[3]), .test_enable(1'b0), .gated_clk(clk_core_g[3]));

  clock_gate u_gate_link0 (.clk(clk_link_root), .enable(group_enable[0]), .test_enable(1'b0), .gated_clk(clk_link_g[0]));
  clock_gate u_gate_link1 (.clk(clk_link_root), .enable(group_enable[1]), .test_enable(1'b0), .gated_clk(clk_link_g[1]));
  clock_gate u_gate_link2 (.clk(clk_link_root), .enable(group_enable[2]), .test_enable(1'b0), .gated_clk(clk_link_g[2]));
  clock_gate u_gate_link3 (.clk(clk_link_root), .enable(group_enable[3]), .test_enable(1'b0), .gated_clk(clk_link_g[3]));

  clock_gate u_gate_spi0 (.clk(clk_spi_root), .enable(group_enable[0]), .test_enable(1'b0), .gated_clk(clk_spi_g[0]));
  clock_gate u_gate_spi1 (.clk(clk_spi_root), .enable(group_enable[1]), .test_enable(1'b0), .gated_clk(clk_spi_g[1]));
  clock_gate u_gate_spi2 (.clk(clk_spi_root), .enable(group_enable[2]), .test_enable(1'b0), .gated_clk(clk_spi_g[2]));
  clock_gate u_gate_spi3 (.clk(clk_spi_root), .enable(group_enable[3]), .test_enable(1'b0), .gated_clk(clk_spi_g[3]));

  // reset synchronizers
  reset_sync u_sync_core (
    .clk(clk_core_g[2]),
    .async_rst_n(rst_n_pin),
    .sync_rst_n(core_sync_n)
  );

  // link_hold is a register, so test mode keeps it off the synchronizer to
  // avoid a shifted one resetting the link domain in mid-shift
  reset_sync u_sync_link (
    .clk(clk_link_g[0]),
    .async_rst_n(rst_n_pin & (test_mode | !link_hold)),
    .sync_rst_n(link_sync_n)
  );

  // the link side's copy of the configuration is kept through the register resets
  reset_sync u_sync_link_config (
    .clk(clk_link_g[0]),
    .async_rst_n(rst_n_pin),
    .sync_rst_n(link_config_sync_n)
  );

  reset_sync u_sync_spi (
    .clk(clk_spi_g[2]),
    .async_rst_n(rst_n_pin),
    .sync_rst_n(spi_sync_n)
  );

  // test mode takes every reset from the pin alone
  reset_mux u_rst_mux_core (
    .rst_func_n(core_sync_n),
    .rst_test_n(rst_n_pin),
    .select_test(test_mode),
    .rst_n(core_rst_n)
  );

  reset_mux u_rst_mux_link (
    .rst_func_n(link_sync_n),
    .rst_test_n(rst_n_pin),
    .select_test(test_mode),
    .rst_n(link_rst_n)
  );

  reset_mux u_rst_mux_link_config (
    .rst_func_n(link_config_sync_n),
    .rst_test_n(rst_n_pin),
    .select_test(test_mode),
    .rst_n(link_config_rst_n)
  );

  reset_mux u_rst_mux_spi (
    .rst_func_n(spi_sync_n),
    .rst_test_n(rst_n_pin),
    .select_test(test_mode),
    .rst_n(spi_rst_n)
  );

  // a frame that spi_cs_n opened while rst_n was low stays in reset after the
  // release. The flag is set on a core edge that sees both low and cleared while
  // spi_cs_n is high, so it changes only while the frame reset is asserted anyway,
  // and a frame that spi_cs_n opens as rst_n rises is served
  logic frame_blocked;
  logic frame_unblock_n;

  reset_mux u_rst_mux_unblock (
    .rst_func_n(!spi_cs_n),
    .rst_test_n(rst_n_pin),
    .select_test(test_mode),
    .rst_n(frame_unblock_n)
  );

  always_ff @(posedge clk_core_g[2] or negedge frame_unblock_n) begin
    if (!frame_unblock_n) begin
      frame_blocked <= 1'b0;
    end else if (!rst_n_pin) begin
      frame_blocked <= 1'b1;
    end
  end

  reset_mux u_rst_mux_frame (
    .rst_func_n(rst_n_pin & !spi_cs_n & !frame_blocked),
    .rst_test_n(rst_n_pin),
    .select_test(test_mode),
    .rst_n(spi_frame_rst_n)
  );

  // out_clk divider, placed beside the out_clk pad
  always_ff @(posedge clk_core_g[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_div <= 1'b0;
    end else begin
      out_div <= !out_div;
    end
  end

  // the framer's phase is a copy of the divider, so that the divider
  // drives the out_clk pad alone and the clock leaves beside the data
  always_ff @(posedge clk_core_g[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_phase <= 1'b0;
    end else begin
      out_phase <= !out_phase;
    end
  end

  // the framer loads the port registers by out_phase, and the hold
  // exception at the output port needs it to follow the divider
  property phase_follows_divider;
    @(posedge clk_core_g[3]) disable iff (!core_rst_n || test_mode)
      out_phase == out_div;
  endproperty

  assert property (phase_follows_divider)
    else $error("clk_rst: out_phase differs from the out_clk divider");

  clock_buf u_out_clk_buf (
    .clk_in(out_div),
    .clk_out(out_clk_pin)
  );

endmodule
