module event_seq
  import dcc_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  hold,
  input  logic                  read_clear,
  input  logic [7:0]            slot_ready,
  output logic [7:0]            slot_free,
  output logic [3:0]            rd_en,
  output logic [8:0]            rd_addr,
  input  logic [3:0][31:0]      rd_data,
  output logic                  coef_rd_en,
  output logic [8:0]            coef_rd_addr,
  output logic                  ev_start,
  output logic [11:0]           ev_number,
  output logic [15:0]           ev_time,
  output logic [7:0][2:0]       ev_link_status,
  output logic [7:0][31:0]      ev_link_header,
  output logic                  ev_abort,
  output logic [7:0]            bad_slot,
  output logic [7:0][1:0][9:0]  cm_values,
  output logic [7:0]            cm_usable,
  output logic                  cm_load,
  output logic                  ch_valid,
  output logic [2:0]            ch_link,
  output logic [5:0]            ch_channel,
  output logic [31:0]           ch_word,
  output logic                  ch_usable
);

  // read issue
  logic        start;
  logic        issue;
  logic        active;
  logic        channel_phase;
  logic [2:0]  header_step;
  logic [2:0]  link;
  logic [5:0]  channel;
  logic [2:0]  slot;
  logic        last_read;
  logic        freeing;
  logic [7:0]  slot_base;
  logic [5:0]  word;
  logic [1:0]  header_word;

  // event cycles 0 to 10, one bit each
  logic [10:0] event_cycle;
  logic [15:0] time_count;
  logic        forced_start;
  logic        announced;
  logic        last_valid;

  // slot status
  logic [7:0][5:0] received;
  logic [7:0]      carries_data;

  // channel stream
  logic        channel_read;
  logic        data_valid;
  logic [2:0]  next_link;
  logic [5:0]  next_channel;
  logic [2:0]  next_status;
  logic [5:0]  next_received;
  logic        last_channel;

  // common-mode words pass through four stages, so all sixteen sit in place
  // in the cycle of cm_load
  logic [3:0][3:0][9:0] cm_shift;

  // packet headers, zero for a link without data
  logic [3:0]           header_kept;
  logic [1:0][3:0][31:0] header_shift;

  // slot_ready counts slot_free one cycle late, so no event starts while
  // the last read of the previous one or its slot_free is out
  assign start = ~active & ~channel_read & ~freeing & (&slot_ready) & ~hold;
  assign issue = (active | start) & ~hold;
  assign last_read = channel_phase & (link == 3'd7) & (channel == 6'd36);
  assign slot_base = 8'(slot * 6'd41);

  // words 0, 2, 3 and 1 of the slot, for even then odd links
  always_comb begin
    case (header_step[2:1])
      2'd0: header_word = 2'd0;
      2'd1: header_word = 2'd2;
      2'd2: header_word = 2'd3;
      default: header_word = 2'd1;
    endcase
  end

  assign word = channel_phase ? channel + 6'd4 : {4'd0, header_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      channel_phase <= 1'b0;
      header_step <= 3'd0;
      link <= 3'd0;
      channel <= 6'd0;
      slot <= 3'd0;
      freeing <= 1'b0;
      rd_en <= 4'd0;
      channel_read <= 1'b0;
    end else if (read_clear) begin
      active <= 1'b0;
      channel_phase <= 1'b0;
      header_step <= 3'd0;
      link <= 3'd0;
      channel <= 6'd0;
      slot <= 3'd0;
      freeing <= 1'b0;
      rd_en <= 4'd0;
      channel_read <= 1'b0;
    end else begin
      freeing <= channel_read & ~active & ~hold;
      channel_read <= issue & channel_phase;
      if (!issue) begin
        rd_en <= 4'd0;
      end else if (channel_phase) begin
        rd_en <= 4'(1 << link[2:1]);
      end else begin
        rd_en <= 4'hF;
      end
      if (hold) begin
        active <= 1'b0;
      end else if (issue) begin
        active <= ~last_read;
      end
      if (issue && !channel_phase) begin
        header_step <= header_step + 3'd1;
        channel_phase <= header_step == 3'd7;
      end
      if (issue && channel_phase) begin
        channel <= channel == 6'd36 ? 6'd0 : channel + 6'd1;
        link <= channel == 6'd36 ? link + 3'd1 : link;
        channel_phase <= ~last_read;
      end
      if (issue && last_read) begin
        slot <= slot == 3'd5 ? 3'd0 : slot + 3'd1;
      end
    end
  end

  assign slot_free = {8{freeing}};

  // read address: even or odd link half, then slot and word
  always_ff @(posedge clk) begin
    rd_addr <= {channel_phase ? link[0] : header_step[0], slot_base + {2'd0, word}};
  end

  // event cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_cycle <= 11'd0;
      announced <= 1'b0;
    end else if (read_clear) begin
      event_cycle <= 11'd0;
      announced <= 1'b0;
    end else begin
      event_cycle <= {hold ? 8'd0 : event_cycle[9:2], event_cycle[1:0], start};
      if (hold) begin
        announced <= 1'b0;
      end else if (ev_start) begin
        announced <= 1'b1;
      end else if (last_valid) begin
        announced <= 1'b0;
      end
    end
  end

  // An event whose last ch_valid is out is complete and not aborted. The
  // abort is not cleared by read_clear, which may follow hold closely.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_start <= 1'b0;
      ev_abort <= 1'b0;
    end else begin
      forced_start <= hold & (|event_cycle[9:2]);
      ev_abort <= hold & (ev_start | (announced & ~last_valid));
    end
  end

  // A hold before ev_start lets the first status word arrive and then
  // announces the event at once, so that the following ev_abort closes an
  // event whose number is known.
  assign ev_start = event_cycle[10] | forced_start;
  assign last_valid = ch_valid & (ch_link == 3'd7) & (ch_channel == 6'd36);
  assign cm_load = event_cycle[8];

  // the time count runs from rst_n alone and is never cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_count <= 16'd0;
    end else begin
      time_count <= time_count + 16'd1;
    end
  end

  // event registers, clocked in event cycles 0, 2 and 3 alone
  logic status_load;
  logic status_clk;

  assign status_load = event_cycle[0] | event_cycle[2] | event_cycle[3];

  clock_gate u_gate_status (
    .clk(clk),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (event_cycle[0]) begin
      ev_time <= time_count;
    end
  end

  // status words of the even links in cycle 2, of the odd links in cycle 3
  always_ff @(posedge status_clk) begin
    if (event_cycle[2]) begin
      ev_number <= rd_data[0][11:0];
    end
    for (int pair = 0; pair < 4; pair++) begin
      if (event_cycle[2]) begin
        ev_link_status[2 * pair] <= rd_data[pair][31:29];
        received[2 * pair] <= rd_data[pair][28:23];
      end
      if (event_cycle[3]) begin
        ev_link_status[2 * pair + 1] <= rd_data[pair][31:29];
        received[2 * pair + 1] <= rd_data[pair][28:23];
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_status
    assign carries_data[l] = (ev_link_status[l] == ST_COMPLETE) | (ev_link_status[l] == ST_SHORT);
    assign cm_usable[l] = carries_data[l] & (received[l] >= 6'd3);
    assign bad_slot[l] = event_cycle[10] & ((ev_link_status[l] == ST_LATE) | (ev_link_status[l] == ST_MISSING) | (ev_link_status[l] == ST_UNALIGNED));
  end

  // common-mode words in cycles 4 to 7
  // The shift runs only in those cycles: cm_load in cycle 8 is the only use
  // of cm_values, and the four shifts before it fill every stage.
  logic cm_clk;

  clock_gate u_gate_cm (
    .clk(clk),
    .enable(|event_cycle[7:4]),
    .test_enable(scan_en),
    .gated_clk(cm_clk)
  );

  always_ff @(posedge cm_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      cm_shift[0][pair] <= rd_data[pair][29:20];
    end
    for (int stage = 1; stage < 4; stage++) begin
      cm_shift[stage] <= cm_shift[stage - 1];
    end
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_cm
    assign cm_values[2 * pair][0] = cm_shift[3][pair];
    assign cm_values[2 * pair + 1][0] = cm_shift[2][pair];
    assign cm_values[2 * pair][1] = cm_shift[1][pair];
    assign cm_values[2 * pair + 1][1] = cm_shift[0][pair];
  end

  // Packet headers arrive in cycles 8 and 9 and pass through two stages, so
  // they sit in place in the cycle of ev_start, where the packer takes them.
  for (genvar pair = 0; pair < 4; pair++) begin : g_header
    assign header_kept[pair] = event_cycle[8] ? carries_data[2 * pair] : carries_data[2 * pair + 1];
    assign ev_link_header[2 * pair] = header_shift[1][pair];
    assign ev_link_header[2 * pair + 1] = header_shift[0][pair];
  end

  // The header stages shift in event cycles 1 to 9. ev_start is their only
  // use; a start that a hold forces comes one cycle after one of cycles 2 to 9,
  // so both shifts before any start run as they would on every cycle.
  logic header_clk;

  clock_gate u_gate_header (
    .clk(clk),
    .enable(|event_cycle[9:1]),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      header_shift[0][pair] <= header_kept[pair] ? rd_data[pair] : 32'd0;
    end
    header_shift[1] <= header_shift[0];
  end

  // channel valid, two cycles after the coefficient read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_en <= 1'b0;
      data_valid <= 1'b0;
      ch_valid <= 1'b0;
    end else if (read_clear) begin
      coef_rd_en <= 1'b0;
      data_valid <= 1'b0;
      ch_valid <= 1'b0;
    end else begin
      coef_rd_en <= channel_read & ~hold;
      data_valid <= coef_rd_en & ~hold;
      ch_valid <= data_valid & ~hold;
    end
  end

  // The coefficient address and the channel index count on their own and
  // wrap after link 7 channel 36, so the next event starts from zero while
  // the last words of this one are still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rd_addr <= 9'd0;
    end else if (read_clear) begin
      coef_rd_addr <= 9'd0;
    end else if (coef_rd_en) begin
      coef_rd_addr <= coef_rd_addr == 9'd295 ? 9'd0 : coef_rd_addr + 9'd1;
    end
  end

  assign last_channel = ch_channel == 6'd36;
  assign next_channel = last_channel ? 6'd0 : ch_channel + 6'd1;
  assign next_link = last_channel ? ch_link + 3'd1 : ch_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_link <= 3'd7;
      ch_channel <= 6'd36;
    end else if (read_clear) begin
      ch_link <= 3'd7;
      ch_channel <= 6'd36;
    end else if (data_valid) begin
      ch_link <= next_link;
      ch_channel <= next_channel;
    end
  end

  // link mux
  assign next_status = ev_link_status[next_link];
  assign next_received = received[next_link];

  always_ff @(posedge clk) begin
    ch_word <= rd_data[next_link[2:1]];
    ch_usable <= (next_status == ST_COMPLETE) | ((next_status == ST_SHORT) & (next_received > next_channel + 6'd3));
  end

endmodule
