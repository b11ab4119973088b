module link_rx
  import dcc_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic [3:0]       nibble_pin,
  input  logic             enable_cfg,
  input  logic             accept,
  input  logic [5:0][11:0] slot_numbers,
  input  logic [5:0]       slot_expired,
  input  logic [2:0]       occupied,
  output logic             can_accept,
  output logic             wr_req,
  output logic [7:0]       wr_addr,
  output logic [31:0]      wr_data,
  output logic             wr_last,
  input  logic             wr_ack,
  output logic             aligned,
  output logic             discard_toggle,
  output logic             align_loss_toggle
);

  // a slot matched to the packet in progress, not yet closed
  localparam logic [2:0] ST_RECEIVING = 3'd7;

  // deserializer
  logic [3:0]  nibble;
  logic [27:0] history;
  logic [31:0] link_word;
  logic [2:0]  phase;
  logic        boundary;
  logic        idle_word;
  logic        header_word;
  logic [1:0]  run_count;
  logic        enabled;

  // packet in progress
  logic        in_packet;
  logic [5:0]  word_count;
  logic [31:0] word;
  logic        word_valid;
  logic        searching;
  logic        receiving;
  logic [2:0]  packet_slot;
  logic [5:0]  end_count;
  logic        header_start;
  logic        packet_word;
  logic        packet_end;

  // slots
  logic [5:0][2:0]  slot_status;
  logic [2:0]  check_slot;
  logic [2:0]  close_slot;
  logic [2:0]  undecided;
  logic [2:0]  decided;
  logic [3:0]  in_use;

  // oldest undecided slot
  logic [11:0] distance;
  logic        same_event;
  logic        newer_event;
  logic        match;
  logic        give_up;
  logic        decide;
  logic [2:0]  decision;

  // writes
  logic [2:0]  close_status;
  logic [5:0]  close_count;
  logic        close_ready;
  logic        data_ready;
  logic        request_free;
  logic        load_data;
  logic        load_status;
  logic        status_done;
  logic [2:0]  request_slot;
  logic [5:0]  request_word;

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    slot_after = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [7:0] slot_base(input logic [2:0] slot);
    case (slot)
      3'd1: slot_base = 8'd41;
      3'd2: slot_base = 8'd82;
      3'd3: slot_base = 8'd123;
      3'd4: slot_base = 8'd164;
      3'd5: slot_base = 8'd205;
      default: slot_base = 8'd0;
    endcase
  endfunction

  // pad register and nibble history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nibble <= 4'd0;
      history <= 28'd0;
    end else begin
      nibble <= nibble_pin;
      history <= {history[23:0], nibble};
    end
  end

  assign link_word = {history, nibble};
  assign boundary = phase == 3'd7;
  assign idle_word = link_word == LINK_IDLE;
  assign header_word = link_word[31:24] == LINK_MARKER;

  sync_bit u_sync_enable (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(enable_cfg),
    .sync_out(enabled)
  );

  // word alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      run_count <= 2'd0;
      aligned <= 1'b0;
      align_loss_toggle <= 1'b0;
    end else if (!aligned) begin
      if (idle_word & boundary) begin
        run_count <= run_count + 2'd1;
        aligned <= run_count == 2'd3;
        phase <= phase + 3'd1;
      end else if (idle_word) begin
        run_count <= 2'd1;
        phase <= 3'd0;
      end else begin
        if (boundary) begin
          run_count <= 2'd0;
        end
        phase <= phase + 3'd1;
      end
    end else begin
      phase <= phase + 3'd1;
      if (boundary & !in_packet) begin
        if (idle_word | header_word) begin
          run_count <= 2'd0;
        end else begin
          run_count <= run_count + 2'd1;
          if (run_count == 2'd3) begin
            aligned <= 1'b0;
            align_loss_toggle <= align_loss_toggle ^ enabled;
          end
        end
      end
    end
  end

  // packet framing; a packet can only be in progress while aligned
  assign header_start = aligned & boundary & !in_packet & header_word;
  assign packet_word = boundary & in_packet & !idle_word;
  assign packet_end = boundary & in_packet & (idle_word | word_count == 6'd39);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      word_count <= 6'd0;
    end else if (header_start) begin
      in_packet <= 1'b1;
      word_count <= 6'd1;
    end else begin
      if (packet_end) begin
        in_packet <= 1'b0;
      end
      if (packet_word) begin
        word_count <= word_count + 6'd1;
      end
    end
  end

  // packet word, clocked once a word and in reset, with no load enable of
  // its own
  logic word_load;
  logic word_clk;

  assign word_load = header_start | packet_word | !rst_n;

  clock_gate u_gate_word (
    .clk(clk),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
    end else begin
      word <= link_word;
    end
  end

  // decide the oldest undecided slot, one a cycle
  // a header is compared with the open slots from the next cycle on, so a slot
  // that timed out by the header cycle is late, and none times out while the
  // comparison runs
  assign distance = word[23:12] - slot_numbers[check_slot];
  assign same_event = distance == 12'd0;
  assign newer_event = !distance[11] & !same_event;

  assign match = searching & (undecided != 3'd0) & same_event;
  assign give_up = searching & ((undecided == 3'd0) | (!same_event & !newer_event));

  always_comb begin
    if (searching) begin
      decide = match | ((undecided != 3'd0) & newer_event);
      decision = same_event ? ST_RECEIVING : ST_MISSING;
    end else begin
      decide = (undecided != 3'd0) & (!enabled | !aligned | slot_expired[check_slot]);
      if (!enabled) begin
        decision = ST_DISABLED;
      end else if (!aligned) begin
        decision = ST_UNALIGNED;
      end else begin
        decision = ST_LATE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      receiving <= 1'b0;
      word_valid <= 1'b0;
      packet_slot <= 3'd0;
      end_count <= 6'd0;
      discard_toggle <= 1'b0;
    end else begin
      if (header_start) begin
        searching <= enabled;
      end else if (match | give_up) begin
        searching <= 1'b0;
      end

      if (match) begin
        receiving <= 1'b1;
        packet_slot <= check_slot;
      end else if (packet_end) begin
        receiving <= 1'b0;
      end

      if (packet_end & receiving) begin
        end_count <= idle_word ? word_count : 6'd40;
      end

      if (header_start) begin
        word_valid <= enabled;
      end else if (packet_word) begin
        word_valid <= receiving;
      end else if (load_data | give_up) begin
        word_valid <= 1'b0;
      end

      discard_toggle <= discard_toggle ^ give_up;
    end
  end

  // slot status, clocked by a decision, a packet end or the reset
  logic status_load;
  logic status_clk;

  assign status_load = decide | (packet_end & receiving) | !rst_n;

  clock_gate u_gate_slots (
    .clk(clk),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_status <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (decide & check_slot == 3'(slot)) begin
          slot_status[slot] <= decision;
        end else if (packet_end & receiving & packet_slot == 3'(slot)) begin
          slot_status[slot] <= idle_word ? ST_SHORT : ST_COMPLETE;
        end
      end
    end
  end

  // slot counts
  assign status_done = wr_ack & wr_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_slot <= 3'd0;
      close_slot <= 3'd0;
      undecided <= 3'd0;
      decided <= 3'd0;
    end else begin
      if (decide) begin
        check_slot <= slot_after(check_slot);
      end
      if (status_done) begin
        close_slot <= slot_after(close_slot);
      end
      undecided <= undecided + {2'd0, accept} - {2'd0, decide};
      decided <= decided + {2'd0, decide} - {2'd0, status_done};
    end
  end

  assign in_use = {1'b0, decided} + {1'b0, undecided} + {1'b0, occupied} + {3'd0, accept};
  assign can_accept = in_use < 4'd6;

  // slot writes: packet words first, status words in order
  // a status write starts only from an idle request, so it is taken in the
  // next grant and port a is free again by the grant in which the comparison
  // of a header with six slots ends; the header is then written before the
  // next word replaces it
  assign close_status = slot_status[close_slot];
  assign close_count = (close_status == ST_COMPLETE | close_status == ST_SHORT) ? end_count : 6'd0;
  assign close_ready = (decided != 3'd0) & (close_status != ST_RECEIVING);
  assign data_ready = word_valid & (!searching | match);
  assign request_free = !wr_req | wr_ack;
  assign load_data = request_free & data_ready;
  assign load_status = !wr_req & !data_ready & close_ready;

  assign request_slot = load_status ? close_slot : (searching ? check_slot : packet_slot);
  assign request_word = load_status ? 6'd0 : word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
      wr_last <= 1'b0;
      wr_addr <= 8'd0;
    end else if (load_data | load_status) begin
      wr_req <= 1'b1;
      wr_last <= load_status;
      wr_addr <= slot_base(request_slot) + {2'd0, request_word};
    end else if (wr_ack) begin
      wr_req <= 1'b0;
    end
  end

  assign wr_data = wr_last ? {close_status, close_count, 11'd0, slot_numbers[close_slot]} : word;

endmodule
