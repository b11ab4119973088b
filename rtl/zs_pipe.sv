module zs_pipe (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            coef_rd_en,
  input  logic [8:0]      coef_rd_addr,
  input  logic [7:0][9:0] cm_mean,
  input  logic            ch_valid,
  input  logic [2:0]      ch_link,
  input  logic [5:0]      ch_channel,
  input  logic [31:0]     ch_word,
  input  logic            ch_usable,
  output logic            zs_valid,
  output logic [2:0]      zs_link,
  output logic [5:0]      zs_channel,
  output logic            zs_keep,
  output logic [31:0]     zs_bits,
  output logic [5:0]      zs_length,
  input  logic            coef_req,
  input  logic            coef_hold,
  input  logic            coef_write,
  input  logic [8:0]      coef_addr,
  input  logic [31:0]     coef_wdata,
  output logic            coef_done,
  output logic [31:0]     coef_rdata,
  output logic            mem_men,
  output logic            mem_wen,
  output logic            mem_ren,
  output logic [8:0]      mem_addr,
  output logic [31:0]     mem_din,
  input  logic [31:0]     mem_dout
);

  // register-file request
  logic        request_pending;
  logic        request_grant;
  logic        request_issued;

  // coefficient register at the macro pins
  logic [31:0] coefficient;
  logic [7:0]  frac;
  logic [7:0]  mult;
  logic [11:0] offset;
  logic [9:0]  common_mode;
  logic [17:0] frac_term;

  // product stage
  logic        product_valid;
  logic        product_usable;
  logic [2:0]  product_link;
  logic [5:0]  product_channel;
  logic [31:0] product_word;
  logic [11:0] product_offset;
  logic [17:2] frac_product;
  logic [17:0] mult_product;

  // threshold stage
  logic [19:0] threshold_quarter;
  logic        threshold_valid;
  logic        threshold_usable;
  logic [2:0]  threshold_link;
  logic [5:0]  threshold_channel;
  logic [31:0] threshold_word;
  logic [13:0] threshold;

  // compare and field select
  logic        above;
  logic [31:0] packed_bits;
  logic [5:0]  packed_length;

  // macro port, pipeline reads first
  // The register file holds the request fields from coef_req until coef_done,
  // so they drive the macro pins without a copy here. A request waits while
  // the memory self-test may own the macro.
  assign request_grant = request_pending & ~coef_rd_en & ~coef_hold;
  assign mem_men = coef_rd_en | (request_pending & ~coef_hold);
  assign mem_wen = request_grant & coef_write;
  assign mem_ren = coef_rd_en | ~coef_write;
  assign mem_addr = coef_rd_en ? coef_rd_addr : coef_addr;
  assign mem_din = coef_wdata;

  // register accesses go on through a datapath clear, so rst_n alone resets them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end else if (coef_req) begin
      request_pending <= 1'b1;
    end else if (request_grant) begin
      request_pending <= 1'b0;
    end
  end

  // done when the fetched word sits in the coefficient register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_issued <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      request_issued <= request_grant;
      coef_done <= request_issued;
    end
  end

  assign coef_rdata = coefficient;

  // no logic between the macro output and this register
  always_ff @(posedge clk) begin
    coefficient <= mem_dout;
  end

  assign frac = coefficient[31:24];
  assign mult = coefficient[23:16];
  assign offset = coefficient[11:0];
  assign common_mode = cm_mean[ch_link];
  assign frac_term = frac * ch_word[19:10];

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_usable <= 1'b0;
    end else if (clear) begin
      product_valid <= 1'b0;
      product_usable <= 1'b0;
    end else begin
      product_valid <= ch_valid;
      product_usable <= ch_valid & ch_usable;
    end
  end

  // the two lowest bits of frac * adc(-1) never carry into the threshold
  always_ff @(posedge clk) begin
    product_link <= ch_link;
    product_channel <= ch_channel;
    product_word <= ch_word;
    product_offset <= offset;
    frac_product <= frac_term[17:2];
    mult_product <= mult * common_mode;
  end

  // threshold in quarters, kept to its integer part in adc units
  assign threshold_quarter = {2'b00, product_offset, 6'd0} + {2'b00, mult_product} + {4'd0, frac_product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_valid <= 1'b0;
      threshold_usable <= 1'b0;
    end else if (clear) begin
      threshold_valid <= 1'b0;
      threshold_usable <= 1'b0;
    end else begin
      threshold_valid <= product_valid;
      threshold_usable <= product_usable;
    end
  end

  always_ff @(posedge clk) begin
    threshold_link <= product_link;
    threshold_channel <= product_channel;
    threshold_word <= product_word;
    threshold <= threshold_quarter[19:6];
  end

  // 256 * adc > t holds exactly when adc > floor(t / 256)
  assign above = {4'd0, threshold_word[29:20]} > threshold;

  always_comb begin
    case (threshold_word[31:30])
      2'b11: begin
        packed_bits = threshold_word;
        packed_length = 6'd32;
      end
      2'b10: begin
        packed_bits = {threshold_word[31:10], 10'd0};
        packed_length = 6'd22;
      end
      2'b01: begin
        packed_bits = {threshold_word[31:20], threshold_word[9:0], 10'd0};
        packed_length = 6'd22;
      end
      default: begin
        packed_bits = {threshold_word[31:20], 20'd0};
        packed_length = 6'd12;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zs_valid <= 1'b0;
      zs_keep <= 1'b0;
    end else if (clear) begin
      zs_valid <= 1'b0;
      zs_keep <= 1'b0;
    end else begin
      zs_valid <= threshold_valid;
      zs_keep <= threshold_usable & (threshold_word[31] | above);
    end
  end

  always_ff @(posedge clk) begin
    zs_link <= threshold_link;
    zs_channel <= threshold_channel;
    zs_bits <= packed_bits;
    zs_length <= packed_length;
  end

endmodule
