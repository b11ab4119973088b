module mbist_group #(
  parameter int MACROS = 1,
  parameter int ADDRESS_BITS = 9,
  parameter int BITS = 32,
  parameter int FIRST_MACRO = 0
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          clear,
  input  logic [MACROS-1:0]             select,
  input  logic [3:0]                    diag_macro,
  input  logic [5:0]                    diag_bit,
  input  logic                          op_enable,
  input  logic                          op_valid,
  input  logic                          op_write,
  input  logic [9:0]                    op_address,
  input  logic [2:0]                    op_background,
  input  logic                          op_invert,
  input  logic                          op_flip,
  input  logic [MACROS-1:0][BITS-1:0]   read_data,
  output logic [MACROS-1:0]             bist_en,
  output logic [MACROS-1:0]             bist_men,
  output logic                          bist_wen,
  output logic                          bist_ren,
  output logic [ADDRESS_BITS-1:0]       bist_addr,
  output logic [BITS-1:0]               bist_din,
  output logic                          capture,
  output logic [MACROS-1:0]             fail
);

  // pins register
  logic                    enable_pins;
  logic                    valid_pins;
  logic                    write_pins;
  logic [ADDRESS_BITS-1:0] address_pins;
  logic                    in_range_pins;
  logic [2:0]              background_pins;
  logic                    invert_pins;
  logic                    flip_pins;

  // read in the macro, then in its output register
  logic [MACROS-1:0]       read_macro;
  logic [2:0]              background_macro;
  logic                    invert_macro;
  logic                    flip_macro;
  logic [MACROS-1:0]       read_output;
  logic [2:0]              background_output;
  logic                    invert_output;
  logic                    flip_output;

  // diagnostic copy
  logic [MACROS-1:0]       match_copy;
  logic [5:0]              bit_copy;

  // compare slices, registered ahead of the flag
  localparam int SLICE_BITS = 16;
  localparam int SLICES = BITS / SLICE_BITS;

  logic [BITS-1:0]         expected;
  logic [BITS-1:0]         lane;
  logic                    run_load;
  logic                    run_clk;

  // data background: bit j of background b (1 to 6) is bit b-1 of j
  function automatic logic [BITS-1:0] pattern(input logic [2:0] background, input logic invert);
    logic [BITS-1:0] word;
    for (int position = 0; position < BITS; position++) begin
      logic [5:0] index;
      index = 6'(position);
      word[position] = background != 3'd0 && background != 3'd7 && index[background - 3'd1];
    end
    return word ^ {BITS{invert}};
  endfunction

  // register gate, open from op_enable to one edge after it
  assign run_load = !rst_n || clear || op_enable || enable_pins;

  clock_gate u_gate_mbist (
    .clk(clk),
    .enable(run_load),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_pins <= 1'b0;
      valid_pins <= 1'b0;
      write_pins <= 1'b0;
      address_pins <= '0;
      in_range_pins <= 1'b0;
      background_pins <= '0;
      invert_pins <= 1'b0;
      flip_pins <= 1'b0;
    end else begin
      enable_pins <= op_enable;
      valid_pins <= op_valid;
      write_pins <= op_write;
      address_pins <= op_address[ADDRESS_BITS-1:0];
      in_range_pins <= ADDRESS_BITS == 10 || !op_address[9];
      background_pins <= op_background;
      invert_pins <= op_invert;
      flip_pins <= op_flip;
    end
  end

  // macro pins
  // BIST_EN stays low in test mode, so no scan state puts a macro in BIST mode
  assign bist_en = {MACROS{enable_pins && !test_mode}} & select;
  assign bist_men = {MACROS{valid_pins && in_range_pins}} & bist_en;
  // the Liberty charges a clock edge with MEN low and WEN or REN high, so
  // both rest low between runs
  assign bist_wen = enable_pins && write_pins;
  assign bist_ren = enable_pins && !write_pins;
  assign bist_addr = address_pins;
  assign bist_din = pattern(background_pins, invert_pins);
  assign capture = enable_pins;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_macro <= '0;
      background_macro <= '0;
      invert_macro <= 1'b0;
      flip_macro <= 1'b0;
      read_output <= '0;
      background_output <= '0;
      invert_output <= 1'b0;
      flip_output <= 1'b0;
    end else begin
      read_macro <= bist_men & {MACROS{!write_pins}};
      background_macro <= background_pins;
      invert_macro <= invert_pins;
      flip_macro <= flip_pins;
      read_output <= read_macro;
      background_output <= background_macro;
      invert_output <= invert_macro;
      flip_output <= flip_macro;
    end
  end

  // The diagnostic's configuration sits up to 2 mm away, so the compare
  // reads only this copy, taken at the accepted start. MBIST_DIAG cannot be
  // written from the start of a run to its end.
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_copy <= '0;
      bit_copy <= '0;
    end else if (clear) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        match_copy[macro] <= diag_macro == 4'(FIRST_MACRO + macro);
      end
      bit_copy <= diag_bit;
    end
  end

  // compare of the output registers, one cycle after the macro's read
  assign expected = pattern(background_output, invert_output);

  for (genvar position = 0; position < BITS; position++) begin : g_lane
    assign lane[position] = bit_copy == 6'(position);
  end

  // A bank's read lanes span the whole edge of the macro, so each slice of
  // 16 lanes is compared and registered where it lies, and the flag takes
  // the slices' OR one cycle later.
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic [BITS-1:0]   flipped;
    logic [BITS-1:0]   difference;
    logic [SLICES-1:0] slice_fail;

    assign flipped = expected ^ (lane & {BITS{flip_output && match_copy[macro]}});
    assign difference = read_data[macro] ^ flipped;

    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_fail <= '0;
      end else begin
        for (int slice = 0; slice < SLICES; slice++) begin
          slice_fail[slice] <= read_output[macro] && |difference[slice * SLICE_BITS +: SLICE_BITS];
        end
      end
    end

    always_ff @(posedge run_clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[macro] <= 1'b0;
      end else if (clear) begin
        fail[macro] <= 1'b0;
      end else if (|slice_fail) begin
        fail[macro] <= 1'b1;
      end
    end
  end

  // every compare reaches its slices and its flag at edges that the gate passes
  compare_open: assert property (
    @(posedge clk) disable iff (!rst_n)
    (|read_output) |-> run_load
  );

  flag_open: assert property (
    @(posedge clk) disable iff (!rst_n)
    (|read_output) |=> run_load
  );

  // the copy holds the configuration of the run at every compare
  copy_current: assert property (
    @(posedge clk) disable iff (!rst_n)
    (|read_output) |-> bit_copy == diag_bit
  );

endmodule
