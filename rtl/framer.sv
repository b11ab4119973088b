module framer
  import dcc_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        out_phase,
  input  logic        truncating,
  input  logic        desc_valid,
  input  logic [11:0] desc_base,
  input  logic [7:0]  desc_length,
  input  logic [11:0] desc_number,
  input  logic [3:0]  desc_flags,
  output logic        desc_pop,
  output logic        rd_req,
  output logic [11:0] rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic [15:0] out_d,
  output logic        out_frame,
  output logic        out_busy
);

  localparam logic [63:0] IDLE_WORD = {4{OUT_IDLE}};

  // output slots, one 16-bit word per out_clk period
  logic        slot;
  logic        word_done;
  logic [1:0]  send_part;
  logic [63:0] send_word;
  logic        send_frame;

  assign slot = !out_phase;
  assign word_done = slot && send_part == 2'd3;

  // fetch of the next 64-bit word
  logic        next_valid;
  logic        next_open;
  logic [63:0] next_word;
  logic        fetch_body;
  logic        fetch_trailer;
  logic        trailer_go;
  logic        body_last;
  logic [7:0]  fetch_left;
  logic [11:0] event_number;
  logic [7:0]  event_length;

  assign next_open = !next_valid || word_done;
  assign desc_pop = desc_valid && !fetch_body && !fetch_trailer && next_open;
  assign trailer_go = fetch_trailer && next_open;
  assign body_last = rd_valid && fetch_left == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_body <= 1'b0;
      fetch_trailer <= 1'b0;
      rd_req <= 1'b0;
      next_valid <= 1'b0;
    end else if (clear) begin
      fetch_body <= 1'b0;
      fetch_trailer <= 1'b0;
      rd_req <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (desc_pop) begin
        fetch_body <= desc_length != 8'd0;
      end else if (body_last) begin
        fetch_body <= 1'b0;
      end

      if (desc_pop) begin
        fetch_trailer <= desc_length == 8'd0;
      end else if (body_last) begin
        fetch_trailer <= 1'b1;
      end else if (trailer_go) begin
        fetch_trailer <= 1'b0;
      end

      // each read is issued as the word before it starts to leave, eight cycles ahead
      // of its own turn, which covers the bank wait and the three cycles of the read
      if (rd_valid) begin
        rd_req <= 1'b0;
      end else if (fetch_body && next_open) begin
        rd_req <= 1'b1;
      end

      if (desc_pop || rd_valid || trailer_go) begin
        next_valid <= 1'b1;
      end else if (word_done) begin
        next_valid <= 1'b0;
      end
    end
  end

  // fetch registers, clocked by a descriptor, a read word or a trailer
  logic fetch_load;
  logic fetch_clk;

  assign fetch_load = desc_pop || rd_valid || trailer_go;

  clock_gate u_gate_fetch (
    .clk(clk),
    .enable(fetch_load),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (desc_pop) begin
      next_word <= {HEADER_MARKER, desc_number, 4'd0, desc_length, desc_flags, 28'd0};
    end else if (rd_valid) begin
      next_word <= rd_data;
    end else if (trailer_go) begin
      next_word <= {TRAILER_MARKER, event_number, 4'd0, event_length, 32'd0};
    end

    if (desc_pop) begin
      event_number <= desc_number;
      event_length <= desc_length;
      fetch_left <= desc_length;
      rd_addr <= desc_base;
    end else if (rd_valid) begin
      fetch_left <= fetch_left - 8'd1;
      rd_addr <= rd_addr + 12'd1;
    end
  end

  // word being sent, its top 16 bits next on the output, clocked in output
  // slots, by the datapath clear and in reset
  logic send_clk;

  clock_gate u_gate_send (
    .clk(clk),
    .enable(slot || clear || !rst_n),
    .test_enable(scan_en),
    .gated_clk(send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_part <= '0;
      send_word <= IDLE_WORD;
      send_frame <= 1'b0;
    end else begin
      if (slot) begin
        send_part <= send_part + 2'd1;
      end

      if (clear) begin
        send_word <= IDLE_WORD;
        send_frame <= 1'b0;
      end else if (word_done) begin
        send_word <= next_valid ? next_word : IDLE_WORD;
        send_frame <= next_valid;
      end else if (slot) begin
        send_word <= {send_word[47:0], 16'd0};
      end
    end
  end

  // port registers beside the pads, loaded only on the edge at which out_clk falls,
  // half an out_clk period ahead of the board's sampling edge; the hold exception
  // between clk_core and clk_out relies on it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_d <= OUT_IDLE;
      out_frame <= 1'b0;
      out_busy <= 1'b0;
    end else if (out_phase) begin
      out_d <= send_word[63:48];
      out_frame <= send_frame;
      out_busy <= truncating;
    end
  end

  property outputs_on_out_clk;
    @(posedge clk) disable iff (!rst_n)
      !out_phase |=> $stable(out_d) && $stable(out_frame) && $stable(out_busy);
  endproperty

  assert property (outputs_on_out_clk)
    else $error("framer: output changed on an edge where out_phase was low");

  property no_stall;
    @(posedge clk) disable iff (!rst_n || clear)
      word_done && (fetch_body || fetch_trailer) |-> next_valid;
  endproperty

  assert property (no_stall)
    else $error("framer: output stalled inside an event");

endmodule
