module cm_avg (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  group4,
  input  logic [7:0][1:0][9:0]  cm_values,
  input  logic [7:0]            cm_usable,
  input  logic                  cm_load,
  output logic [7:0][9:0]       cm_mean
);

  // link and pair sums
  logic [7:0][10:0] link_sum;
  logic [3:0][11:0] pair_sum;
  logic [3:0][1:0]  pair_count;

  // group means
  logic [1:0]       load_delay;
  logic [1:0][12:0] quad_sum;
  logic [1:0][2:0]  quad_count;
  logic [1:0][7:0]  upper_steps;
  logic [1:0][3:0]  upper_quotient;
  logic [1:0][1:0]  upper_remainder;
  logic [1:0][7:0]  lower_steps;
  logic [1:0][9:0]  quad_mean;
  logic [3:0][9:0]  pair_mean;
  logic [3:0][9:0]  mean;

  for (genvar link = 0; link < 8; link++) begin : g_link
    assign link_sum[link] = cm_usable[link] ? 11'(cm_values[link][0]) + 11'(cm_values[link][1]) : 11'd0;
  end

  always_ff @(posedge clk) begin
    if (cm_load) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_sum[pair] <= 12'(link_sum[2 * pair]) + 12'(link_sum[2 * pair + 1]);
        pair_count[pair] <= 2'(cm_usable[2 * pair]) + 2'(cm_usable[2 * pair + 1]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delay <= 2'b00;
    end else if (clear) begin
      load_delay <= 2'b00;
    end else begin
      load_delay <= {load_delay[0], cm_load};
    end
  end

  // six bits of a division by 3, most significant first, from a remainder
  // of 0 to 2; gives the remainder on top of the six quotient bits
  function automatic logic [7:0] third_steps(input logic [1:0] remainder, input logic [5:0] dividend);
    logic [2:0] partial;
    logic [5:0] quotient;
    logic [1:0] rest;
    rest = remainder;
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      partial = {rest, dividend[bit_index]};
      quotient[bit_index] = partial >= 3'd3;
      rest = 2'(quotient[bit_index] ? partial - 3'd3 : partial);
    end
    return {rest, quotient};
  endfunction

  // A group of three links is divided by 6 as a halving and a division by 3.
  // Three links sum to at most 6138, so the quotient fits ten bits. The
  // division takes two cycles of six bits each while the pair sums hold.
  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_sum[quad] = 13'(pair_sum[2 * quad]) + 13'(pair_sum[2 * quad + 1]);
    assign quad_count[quad] = 3'(pair_count[2 * quad]) + 3'(pair_count[2 * quad + 1]);
    assign upper_steps[quad] = third_steps(2'd0, quad_sum[quad][12:7]);
    assign lower_steps[quad] = third_steps(upper_remainder[quad], quad_sum[quad][6:1]);

    always_ff @(posedge clk) begin
      upper_quotient[quad] <= upper_steps[quad][3:0];
      upper_remainder[quad] <= upper_steps[quad][7:6];
    end

    always_comb begin
      case (quad_count[quad])
        3'd3: quad_mean[quad] = {upper_quotient[quad], lower_steps[quad][5:0]};
        3'd4: quad_mean[quad] = quad_sum[quad][12:3];
        3'd2: quad_mean[quad] = quad_sum[quad][11:2];
        default: quad_mean[quad] = quad_sum[quad][10:1];
      endcase
    end
  end

  // a group without usable links has a zero sum, so count 0 takes any shift
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always_comb begin
      case (pair_count[pair])
        2'd2: pair_mean[pair] = pair_sum[pair][11:2];
        default: pair_mean[pair] = pair_sum[pair][10:1];
      endcase
    end
  end

  // both links of a pair share one mean, so one register serves the two
  always_ff @(posedge clk) begin
    if (load_delay[1]) begin
      for (int pair = 0; pair < 4; pair++) begin
        mean[pair] <= group4 ? quad_mean[pair / 2] : pair_mean[pair];
      end
    end
  end

  for (genvar link = 0; link < 8; link++) begin : g_mean
    assign cm_mean[link] = mean[link / 2];
  end

endmodule
