module packer
  import dcc_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             stats_clear,
  input  logic             ev_start,
  input  logic [11:0]      ev_number,
  input  logic [15:0]      ev_time,
  input  logic [7:0][2:0]  ev_link_status,
  input  logic [7:0][31:0] ev_link_header,
  input  logic             ev_abort,
  input  logic             zs_valid,
  input  logic [2:0]       zs_link,
  input  logic [5:0]       zs_channel,
  input  logic             zs_keep,
  input  logic [31:0]      zs_bits,
  input  logic [5:0]       zs_length,
  output logic             adm_req,
  input  logic [1:0]       adm_result,
  input  logic [11:0]      adm_base,
  output logic [1:0]       alloc_count,
  output logic             wr_en,
  output logic [11:0]      wr_addr,
  output logic [63:0]      wr_data,
  output logic             done,
  output logic [7:0]       done_length,
  output logic [3:0]       done_flags,
  output logic [11:0]      done_number,
  output logic [9:0]       cycles_max
);

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [5:0] LAST_CHANNEL = 6'(CHANNELS - 1);
  localparam logic [2:0] LAST_LINK = 3'(LINKS - 1);

  // an event's last SP0 is at the bank inputs 5 cycles after its last channel reaches
  // the packer, or 6 when that channel fills a word and spills, so the event length
  // is taken at the last channel with this tail added
  localparam logic [9:0] TAIL_CYCLES = 10'd6;

  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 63; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ (CRC_POLY & {32{value[31] ^ data[i]}});
    end
    return value;
  endfunction

  // the serial form, written out in the loop, gives a chain of 20 XOR gates,
  // so each bit of the update is built as one parity over a fixed mask of
  // {data, state}, which synthesis takes as a balanced tree
  function automatic logic [31:0][95:0] crc_masks();
    logic [31:0][95:0] masks;
    logic [31:0] column;
    for (int term = 0; term < 96; term++) begin
      if (term < 32) begin
        column = crc_serial(32'd1 << term, 64'd0);
      end else begin
        column = crc_serial(32'd0, 64'd1 << (term - 32));
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        masks[bit_index][term] = column[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][95:0] CRC_MASKS = crc_masks();

  // cycle count, reset like the sequencer's ev_time count and never cleared
  logic [9:0] cycle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // event context
  // a hold can announce the next event while the last channels of this one are still
  // on their way, only so that it is aborted at once, so such a start keeps its number
  // alone and leaves the context to the event in progress
  logic [7:0][31:0] link_header;
  logic [7:0][2:0]  link_status;
  logic [11:0]      event_number;
  logic [9:0]       event_time;
  logic [11:0]      start_number;
  logic             event_open;
  logic             context_load;
  logic             context_clk;
  logic             start_clk;

  // each gate opens exactly when its registers load, so they need no load
  // enable of their own
  assign context_load = ev_start && !event_open;

  clock_gate u_gate_context (
    .clk(clk),
    .enable(context_load),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    link_header <= ev_link_header;
    link_status <= ev_link_status;
    event_number <= ev_number;
    event_time <= ev_time[9:0];
  end

  clock_gate u_gate_start (
    .clk(clk),
    .enable(ev_start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_number <= ev_number;
  end

  // event control
  logic       start_pending;
  logic       event_admitted;
  logic       event_truncated;
  logic       event_dropped;
  logic       abort_wait;
  logic       event_busy;
  logic       channel_first;
  logic       channel_last;
  logic       event_first;
  logic       event_last;
  logic       take;
  logic       start_admit;
  logic       abort_admit;
  logic       admitted_now;
  logic       dropped_now;
  logic       truncated_now;
  logic       accept;
  logic       abort_start;
  logic       abort_open;
  logic       abort_done;
  logic       kill;
  logic       event_end;

  assign channel_first = zs_channel == 6'd0;
  assign channel_last = zs_channel == LAST_CHANNEL;
  assign event_first = channel_first && zs_link == 3'd0;
  assign event_last = channel_last && zs_link == LAST_LINK;
  assign take = zs_valid && event_open;

  assign start_admit = take && event_first && !event_admitted;
  assign abort_admit = abort_wait && !event_busy;
  assign adm_req = start_admit || abort_admit;

  assign admitted_now = event_admitted || start_admit;
  assign dropped_now = event_admitted ? event_dropped : adm_result == ADM_DROPPED;
  assign truncated_now = event_admitted ? event_truncated : adm_result == ADM_TRUNCATED;
  // an abort applies to the event announced last, in its own cycle too
  assign abort_start = ev_abort && (ev_start || start_pending);
  assign abort_open = ev_abort && !abort_start && event_open;
  assign kill = abort_open && admitted_now;
  assign abort_done = (kill && !dropped_now) || (abort_admit && adm_result != ADM_DROPPED);

  assign accept = take && admitted_now && !dropped_now && !abort_open;
  assign event_end = accept && event_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
      start_pending <= 1'b0;
      event_admitted <= 1'b0;
      event_truncated <= 1'b0;
      event_dropped <= 1'b0;
      abort_wait <= 1'b0;
      event_busy <= 1'b0;
    end else if (clear) begin
      event_open <= 1'b0;
      start_pending <= 1'b0;
      event_admitted <= 1'b0;
      event_truncated <= 1'b0;
      event_dropped <= 1'b0;
      abort_wait <= 1'b0;
      event_busy <= 1'b0;
    end else begin
      if (abort_open || (take && event_last)) begin
        event_open <= 1'b0;
      end else if (ev_start && !ev_abort) begin
        event_open <= 1'b1;
      end

      if (ev_abort) begin
        start_pending <= 1'b0;
      end else if (ev_start && event_open) begin
        start_pending <= 1'b1;
      end

      if (abort_open || (take && event_last)) begin
        event_admitted <= 1'b0;
      end else if (start_admit) begin
        event_admitted <= 1'b1;
      end

      if (start_admit) begin
        event_truncated <= adm_result == ADM_TRUNCATED;
        event_dropped <= adm_result == ADM_DROPPED;
      end

      if (abort_start || (abort_open && !admitted_now)) begin
        abort_wait <= 1'b1;
      end else if (abort_admit) begin
        abort_wait <= 1'b0;
      end

      if (adm_req && adm_result != ADM_DROPPED) begin
        event_busy <= 1'b1;
      end else if (done) begin
        event_busy <= 1'b0;
      end
    end
  end

  // length and pointer
  logic [5:0]  bit_pointer;
  logic [4:0]  word_count;
  logic [35:0] map_shift;
  logic [5:0]  keep_length;
  logic [5:0]  start_pointer;
  logic [6:0]  pointer_sum;
  logic [4:0]  link_words;
  logic        link_spill;
  logic [31:0] keep_bits;

  assign keep_length = (zs_keep && !truncated_now) ? zs_length : 6'd0;
  assign start_pointer = channel_first ? 6'd0 : bit_pointer;
  assign pointer_sum = {1'b0, start_pointer} + {1'b0, keep_length};
  assign link_words = (channel_first ? 5'd0 : word_count) + 5'(pointer_sum[6]);

  assign link_spill = pointer_sum[6] && pointer_sum[5:0] != 6'd0;

  // zs_bits is zero below the packed length, but not for a channel that is dropped
  assign keep_bits = (keep_length != 6'd0) ? zs_bits : 32'd0;

  always_ff @(posedge clk) begin
    if (accept) begin
      bit_pointer <= pointer_sum[5:0];
      word_count <= link_words;
      map_shift <= {zs_keep, map_shift[35:1]};
    end
  end

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic        s1_carry;
  logic        s1_flush;
  logic        s1_parity;
  logic [5:0]  s1_pointer;
  logic [31:0] s1_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_carry <= 1'b0;
      s1_flush <= 1'b0;
    end else if (clear) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      s1_carry <= 1'b0;
      s1_flush <= 1'b0;
    end else begin
      s1_valid <= accept;
      s1_first <= accept && channel_first;
      s1_last <= accept && channel_last;
      s1_carry <= accept && pointer_sum[6];
      s1_flush <= accept && channel_last && pointer_sum[5:0] != 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    s1_parity <= zs_link[0];
    s1_pointer <= start_pointer;
    s1_bits <= keep_bits;
  end

  // word allocation, SP0 and SP1 first
  logic [11:0] alloc_addr;
  logic [11:0] link_base;
  logic [11:0] flush_addr;
  logic [7:0]  event_base;

  assign alloc_count = s1_first ? 2'd2 : 2'(s1_carry) + 2'(s1_flush);

  always_ff @(posedge clk) begin
    if (adm_req) begin
      alloc_addr <= adm_base;
    end else begin
      alloc_addr <= alloc_addr + 12'(alloc_count);
    end

    if (start_admit) begin
      event_base <= adm_base[7:0];
    end

    if (s1_first) begin
      link_base <= alloc_addr;
    end

    flush_addr <= alloc_addr + 12'(s1_carry);
  end

  // sub-packet fields, taken at the link's last channel
  logic [36:0] sp_map;
  logic [4:0]  sp_words;
  logic [2:0]  sp_link;
  logic [2:0]  sp_status;
  logic [31:0] sp_header;
  logic [11:0] sp_addr;
  logic [63:0] sp1_word;

  always_ff @(posedge clk) begin
    if (accept && channel_last) begin
      sp_map <= {zs_keep, map_shift};
      sp_words <= link_words + 5'(pointer_sum[5:0] != 6'd0);
      sp_link <= zs_link;
      sp_status <= link_status[zs_link];
      sp_header <= link_header[zs_link];
      sp_addr <= link_base;
    end
  end

  assign sp1_word = {sp_link, sp_status, sp_words, 16'd0, sp_map};

  // shift and merge
  logic [63:0] acc;
  logic [95:0] shifted;
  logic [63:0] merged;
  logic        flush_pending;
  logic        word_valid;
  logic        word_end;
  logic        word_parity;
  logic [63:0] word_data;
  logic [11:0] word_addr;

  assign shifted = {s1_bits, 64'd0} >> s1_pointer;
  assign merged = (s1_first ? 64'd0 : acc) | shifted[95:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      word_valid <= 1'b0;
      word_end <= 1'b0;
    end else if (clear || kill) begin
      flush_pending <= 1'b0;
      word_valid <= 1'b0;
      word_end <= 1'b0;
    end else begin
      flush_pending <= s1_last && s1_carry && s1_flush;
      word_valid <= (s1_valid && s1_carry) || (s1_last && s1_flush) || flush_pending;
      word_end <= (s1_last && !(s1_carry && s1_flush)) || flush_pending;
    end
  end

  // a last channel that fills a word and spills sends the spill in the next cycle,
  // a slot that is free because a link's first channel never fills a word
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      acc <= s1_carry ? {shifted[31:0], 32'd0} : merged;
    end
    word_data <= flush_pending ? acc : merged;
    word_addr <= flush_pending ? flush_addr : alloc_addr;
    word_parity <= flush_pending ? sp_link[0] : s1_parity;
  end

  // crc and bank-write register
  logic [1:0][31:0] crc_state;
  logic        sp1_pending;
  logic        sp0_pending;
  logic        sp1_go;
  logic        sp0_go;
  logic        crc_select;
  logic [63:0] crc_item;
  logic [95:0] crc_terms;
  logic [31:0] crc_next;

  assign sp1_go = sp1_pending && !word_valid;
  assign sp0_go = sp0_pending && !word_valid;
  assign crc_select = word_valid ? word_parity : sp_link[0];
  assign crc_item = word_valid ? word_data : sp1_word;
  assign crc_terms = {crc_item, crc_state[crc_select]};

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      crc_next[bit_index] = ^(crc_terms & CRC_MASKS[bit_index]);
    end
  end

  // even and odd links keep their own crc, because a link's first data word can
  // arrive before the previous link's SP1 has had a free cycle
  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if ((word_valid || sp1_go) && crc_select == 1'(parity)) begin
        crc_state[parity] <= crc_next;
      end else if (s1_first && s1_parity == 1'(parity)) begin
        crc_state[parity] <= CRC_INIT;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp1_pending <= 1'b0;
      sp0_pending <= 1'b0;
      wr_en <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      sp1_pending <= 1'b0;
      sp0_pending <= 1'b0;
      wr_en <= 1'b0;
      done <= 1'b0;
    end else begin
      if (kill) begin
        sp1_pending <= 1'b0;
      end else if (word_end) begin
        sp1_pending <= 1'b1;
      end else if (sp1_go) begin
        sp1_pending <= 1'b0;
      end

      if (kill) begin
        sp0_pending <= 1'b0;
      end else if (sp1_go) begin
        sp0_pending <= 1'b1;
      end else if (sp0_go) begin
        sp0_pending <= 1'b0;
      end

      wr_en <= word_valid || sp1_go || sp0_go;
      done <= (sp0_go && sp_link == LAST_LINK) || abort_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      wr_addr <= word_addr;
      wr_data <= word_data;
    end else if (sp1_go) begin
      wr_addr <= sp_addr + 12'd1;
      wr_data <= sp1_word;
    end else begin
      wr_addr <= sp_addr;
      wr_data <= {sp_header, crc_state[sp_link[0]]};
    end
  end

  // event result
  logic [2:0] result_flags;

  always_ff @(posedge clk) begin
    done_length <= abort_done ? 8'd0 : alloc_addr[7:0] - event_base;

    if (abort_done) begin
      done_number <= abort_admit ? start_number : event_number;
      result_flags <= 3'b010;
    end else if (event_end) begin
      done_number <= event_number;
      result_flags <= {link_status != '0, 1'b0, truncated_now};
    end
  end

  assign done_flags = {1'b0, result_flags};

  // longest event, kept over a datapath clear like the counters and
  // zeroed with them by a statistics clear
  logic [9:0] event_cycles;

  assign event_cycles = cycle_count - event_time + TAIL_CYCLES + 10'(link_spill);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles_max <= '0;
    end else if (stats_clear) begin
      cycles_max <= '0;
    end else if (event_end && event_cycles > cycles_max) begin
      cycles_max <= event_cycles;
    end
  end

  // the next event must not be admitted while this one is still in the packer, and a
  // start that overlaps it must be aborted in the following cycle
  property no_overlap;
    @(posedge clk) disable iff (!rst_n || clear)
      !(ev_start && abort_wait) && !(adm_req && event_busy) && !(start_pending && !ev_abort);
  endproperty

  assert property (no_overlap)
    else $error("packer: event overlaps the previous one");

  property sub_packet_written;
    @(posedge clk) disable iff (!rst_n || clear)
      word_end |-> !sp1_pending && !sp0_pending;
  endproperty

  assert property (sub_packet_written)
    else $error("packer: link ended before the previous sub-packet header was written");

endmodule
