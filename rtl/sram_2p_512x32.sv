module sram_2p_512x32 (
  input  logic        rst_n,
  input  logic        a_clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_clk,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] a_dout_unused;
  logic        a_bist_men;
  logic        b_bist_men;

  // the test writes through port A and reads through port B, as the function does
  assign a_bist_men = bist_men && bist_wen;
  assign b_bist_men = bist_men && bist_ren;

  // port a writes only, port b reads only; delay select high as the datasheet asks
  // A_BIST_CLK is port B's core clock: BIST_EN moves port A onto it inside the
  // macro, with no clock mux on the link tree. The BIST write and read enables
  // follow BIST_EN, since the Liberty charges an edge with MEN low and WEN or
  // REN high.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(1'b0),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout_unused),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(b_clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(bist_en),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(b_clk),
    .B_MEN(b_men),
    .B_WEN(1'b0),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_en),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM({32{1'b1}})
  );

  // BIST_EN has no timing arc: the datasheet allows no operation in the
  // cycle before and after it changes, and the test runs only while the
  // link domain and the read side are held in reset, so port A is checked
  // under the core's reset
  a_switch_idle: assert property (
    @(posedge a_clk) disable iff (!rst_n)
    (bist_en || $past(bist_en)) |-> !a_men && !$past(a_men)
  );

  b_switch_idle: assert property (
    @(posedge b_clk) disable iff (!rst_n)
    (bist_en || $past(bist_en)) |-> !b_men && !$past(b_men)
  );

  bist_enable_quiet: assert property (
    @(posedge b_clk) disable iff (!rst_n)
    (bist_en != $past(bist_en)) |-> !bist_men && !$past(bist_men)
  );

endmodule
