`timescale 1ns/1ps
`include "dcc_ref_pkg.sv"

module espanola_dcc_tb;
  import dcc_ref_pkg::*;

  logic [31:0] lnk_d;
  logic lnk_frame;
  logic lnk_clk;
  logic clk_core;
  logic rst_n;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode;
  logic scan_en;
  wire [15:0] out_d;
  wire out_frame;
  wire out_busy;
  wire out_clk;
  wire spi_miso;

  espanola_dcc dut (
    .lnk_d(lnk_d),
    .lnk_frame(lnk_frame),
    .lnk_clk(lnk_clk),
    .out_d(out_d),
    .out_frame(out_frame),
    .out_busy(out_busy),
    .out_clk(out_clk),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real link_half_period;
  real link_phase_step = 0;
  real link_hold = 0;
  realtime link_edge_time = 0;
  prng random;
  int errors;
  int wild_low;
  int wild_high;
  int wild_seen;
  int wild_first;
  realtime wild_earliest = 0;
  realtime quiet_time = -1;
  bit verbose;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  // times of core cycles, link cycles and 64-bit output words
  function automatic real core_time(real cycles);
    return cycles * core_period;
  endfunction

  function automatic real link_time(real cycles);
    return cycles * 2.0 * link_half_period;
  endfunction

  function automatic real output_time(real words);
    return words * 8.0 * core_period;
  endfunction

  initial begin
    errors = 0;
    core_period = 9.98;
    void'($value$plusargs("period_ns=%f", core_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    random = new(seed * 7919 + test_name.len() * 131 + test_name.getc(0) * 17 + test_name.getc(1));
  end

  // clocks
  // the tester may hold clk_core low, as between patterns
  localparam real TEST_CLOCK_PERIOD = 10.0;
  bit core_clock_stopped;
  bit test_clock;

  initial begin
    clk_core = 0;
    core_clock_stopped = 0;
    test_clock = 0;
    #(core_period / 4);
    forever begin
      #((test_clock ? TEST_CLOCK_PERIOD : core_period) / 2);
      if (!core_clock_stopped || clk_core) clk_core = ~clk_core;
    end
  end

  // The link clock runs 1 ps slow against 12.475 ns so that its phase to clk_core, which repeats
  // every 4 link cycles at 9.98 ns (5:4) and every 8 at 9.072 ns (11:8), sweeps through every
  // position during a run. A phase step is taken at the end of the phase in which it is asked for,
  // so that it lengthens that phase and never shortens one.
  localparam real LINK_PERIOD = 12.475;
  int link_steps_taken;

  initial begin
    lnk_clk = 0;
    link_half_period = LINK_PERIOD / 2 + 0.0005;
    link_steps_taken = 0;
    #(1.0 + (seed % 97) * 0.061);
    forever begin
      #(link_half_period);
      if (link_phase_step > 0) begin
        #(link_phase_step);
        link_phase_step = 0;
        link_steps_taken++;
      end
      if (link_hold > 0) begin
        #(link_hold);
        link_hold = 0;
      end
      lnk_clk = ~lnk_clk;
      link_edge_time = $realtime;
    end
  end

  // register shadows
  logic [31:0] ctrl_shadow;
  int link_timeout_shadow;
  int trunc_on_shadow;
  int trunc_off_shadow;
  int desc_min_shadow;
  logic [31:0] coef_shadow [COEF_WORDS];
  int desc_entries;
  int expected_descriptors;
  bit allow_truncation;

  // counters expected since the last rst_n
  int trig_count;
  int refused_count;
  int stored_low;
  int stored_high;
  int dropped_count;
  int truncated_low;
  int truncated_high;
  int aborted_count;
  int link_discarded [LINKS];
  int link_losses [LINKS];
  int link_bad_slots [LINKS];
  bit link_errors_exact;
  bit check_cycles = 1;
  int dropped_maybe;

  // window of the last statistics clear, from bit 39 of its frame to the end of its write cycle
  realtime clear_from = -1;
  realtime clear_to = -1;

  // Data-loss flags since the last rst_n or clear. Reads that start after flag_epoch are judged, and
  // out_busy high after busy_from shows truncation after the write cycle, since out_busy lags the
  // truncation state by a few core cycles at most. busy_from is 20 core cycles after the window.
  localparam int BUSY_LAG = 20;
  realtime flag_epoch = 0;
  realtime busy_from = 0;
  realtime busy_seen_time = -1;
  realtime reset_rise_time = 0;
  realtime reset_fall_time = -1;
  bit trunc_seen_due;
  bit drop_seen_due;
  bit dropped_due;
  logic [31:0] status_last;
  int trunc_seen_reads;

  function automatic void flags_from(realtime epoch, realtime busy_start);
    flag_epoch = epoch;
    busy_from = busy_start;
    busy_seen_time = -1;
    trunc_seen_due = 0;
    drop_seen_due = 0;
    dropped_due = 0;
  endfunction

  bit bench_armed;
  bit in_shift;
  int next_id;

  // link drivers
  link_queues links;
  logic [31:0] link_word [LINKS];
  int link_word_tag [LINKS];
  int link_nibble [LINKS];
  int link_slip [LINKS];
  bit link_garbage [LINKS];
  longint link_cycle;

  dcc_event events_by_id [int];
  dcc_event expected [$];
  realtime last_start_estimate;
  bit start_chain_valid;

  // never the idle word, and never a packet header while the link is still aligned
  function automatic logic [31:0] garbage_word();
    logic [31:0] word;
    word = random.next();
    if (word == LINK_IDLE) word = ~word;
    if (word[31:24] == 8'hA5) word[31:24] = 8'h5A;
    return word;
  endfunction

  // The core starts an event at the earliest 300 core cycles after the one before, which is
  // shorter than any event (CYCLES_MAX is 302 or more).
  function automatic void packet_done(int link, int id);
    dcc_event ev;
    if (!events_by_id.exists(id)) return;
    ev = events_by_id[id];
    ev.pending_links--;
    if (ev.pending_links == 0) begin
      ev.ready_time = $realtime;
      if (start_chain_valid && last_start_estimate + core_time(300) > ev.ready_time)
        ev.ready_time = last_start_estimate + core_time(300);
      last_start_estimate = ev.ready_time;
      start_chain_valid = 1;
    end
  endfunction

  // A trigger placed to the link cycle is raised by the driver itself, which counts the cycles, so
  // that no other process at the same edge can shift it by one.
  longint frame_at_cycle = -1;
  longint link_load_cycle [LINKS];

  always @(negedge lnk_clk) begin
    link_cycle++;
    if (frame_at_cycle >= 0) begin
      if (link_cycle == frame_at_cycle) lnk_frame = 1;
      else if (link_cycle == frame_at_cycle + 1) begin
        lnk_frame = 0;
        frame_at_cycle = -1;
      end
    end
    if (!in_shift) begin
      for (int l = 0; l < LINKS; l++) begin
        logic [3:0] nibble;
        if (link_slip[l] > 0) begin
          nibble = 4'h0;
          link_slip[l]--;
        end else begin
          if (link_nibble[l] == 0) begin
            link_word_tag[l] = 0;
            link_load_cycle[l] = link_cycle;
            if (links.words[l].size() > 0) begin
              link_word[l] = links.words[l].pop_front();
              link_word_tag[l] = links.tags[l].pop_front();
            end else if (link_garbage[l]) begin
              link_word[l] = garbage_word();
            end else begin
              link_word[l] = LINK_IDLE;
            end
          end
          nibble = link_word[l][31 - 4 * link_nibble[l] -: 4];
          if (link_nibble[l] == 7 && link_word_tag[l] != 0) packet_done(l, link_word_tag[l]);
          link_nibble[l] = (link_nibble[l] + 1) % 8;
        end
        lnk_d[4 * l +: 4] = nibble;
      end
    end
  end

  int frame_edges;
  always @(posedge lnk_clk) if (lnk_frame === 1'b1) frame_edges++;

  task automatic link_cycles(int count);
    repeat (count) @(negedge lnk_clk);
  endtask

  function automatic void flush_links();
    links.flush();
  endfunction

  function automatic void push_word(int link, logic [31:0] word, int tag);
    links.push_word(link, word, tag);
  endfunction

  function automatic void push_packet(int link, dcc_event ev, int words, bit mark_ready);
    links.push_packet(link, ev, words, mark_ready);
  endfunction

  // output monitor
  bit out_clk_running;
  int out_clk_changes;
  int out_clk_changes_seen;
  realtime out_clk_change_time;
  int output_changes;
  int output_changes_seen;
  realtime output_change_time;
  realtime core_rise_time;
  int core_cycles_up;
  int core_cycles_down;
  bit receiving;
  logic [15:0] part_words [$];
  logic [63:0] event_words [$];
  int event_length;
  bit cut_allowed;
  bit collect_framed;
  logic [15:0] framed_words [$];
  realtime busy_change_time [$];
  bit busy_change_value [$];
  bit busy_level;
  int received_count;
  int long_headers;
  int cuts;
  realtime header_time;

  // the outputs are judged only once the chip has been through rst_n, since a
  // netlist starts from any state
  bit reset_low_seen;
  bit reset_seen;

  always @(negedge rst_n) begin
    core_cycles_up = 0;
    reset_low_seen = 1;
    reset_fall_time = $realtime;
  end

  always @(posedge rst_n) begin
    if (reset_low_seen) reset_seen = 1;
    reset_rise_time = $realtime;
    flags_from($realtime, $realtime + core_time(BUSY_LAG));
  end

  always @(posedge clk_core) core_rise_time = $realtime;

  always @(out_clk) begin
    out_clk_changes++;
    out_clk_change_time = $realtime;
  end

  always @(out_d or out_frame or out_busy) begin
    output_changes++;
    output_change_time = $realtime;
  end

  // the board's receiver
  always @(posedge out_clk) begin
    if (reset_seen && rst_n === 1'b1 && !test_mode) output_word(out_d, out_frame, out_busy);
  end

  // Edges are judged half a core cycle after they happen, by their times, so that the order of
  // processes within a time step does not matter.
  always @(negedge clk_core) begin
    if (rst_n !== 1'b1) begin
      core_cycles_down++;
      core_cycles_up = 0;
      out_clk_running = 0;
      if (!test_mode && core_cycles_down > 4) begin
        if (out_frame !== 1'b0) fail("out_frame is not low during rst_n");
        if (out_d !== OUT_IDLE) fail($sformatf("out_d is %h during rst_n, not the idle word", out_d));
        if (out_clk !== 1'b0) fail("out_clk is not low during rst_n");
      end
      if (receiving) begin
        if (!cut_allowed) fail("output event cut by rst_n without a reset expected");
        output_cut();
      end
    end else if (!test_mode && reset_seen) begin
      core_cycles_down = 0;
      core_cycles_up++;

      // out_clk: low until its first edge, then clk_core divided by 2
      if (out_clk_changes != out_clk_changes_seen) begin
        if (out_clk_change_time != core_rise_time)
          fail("out_clk changed away from a rising edge of clk_core");
        if (out_clk_changes - out_clk_changes_seen > 1) fail("out_clk glitched");
        out_clk_running = 1;
      end else if (out_clk_running) begin
        fail("out_clk is not clk_core divided by 2");
      end
      if (!out_clk_running && core_cycles_up >= 4)
        fail($sformatf("out_clk not started %0d core cycles after rst_n", core_cycles_up));

      // outputs change only at a rising clk_core edge at which out_clk falls
      if (output_changes != output_changes_seen) begin
        if (output_change_time != core_rise_time)
          fail("output changed away from a rising edge of clk_core");
        else if (out_clk !== 1'b0)
          fail("output changed at a rising edge of out_clk");
      end

      if (core_cycles_up > 8 && $isunknown({out_d, out_frame, out_busy, out_clk}))
        fail($sformatf("unknown output: out_d %h out_frame %b out_busy %b out_clk %b", out_d, out_frame,
                       out_busy, out_clk));
    end else begin
      core_cycles_up = 0;
      out_clk_running = 0;
    end
    out_clk_changes_seen = out_clk_changes;
    output_changes_seen = output_changes;
  end

  function automatic void output_word(logic [15:0] data, bit frame, bit busy);
    if (busy && busy_seen_time < 0 && $realtime > busy_from) busy_seen_time = $realtime;
    if (busy !== busy_level) begin
      busy_level = busy;
      busy_change_time.push_back($realtime);
      busy_change_value.push_back(busy);
      while (busy_change_time.size() > 4000) begin
        void'(busy_change_time.pop_front());
        void'(busy_change_value.pop_front());
      end
    end
    if (frame && collect_framed) framed_words.push_back(data);
    if (!frame) begin
      if (receiving) begin
        if (!cut_allowed) fail($sformatf("out_frame fell inside an event after %0d words", part_words.size()));
        output_cut();
      end
      if (data !== OUT_IDLE) fail($sformatf("out_d %h between events, not the idle word", data));
      return;
    end
    if (!receiving) begin
      receiving = 1;
      header_time = $realtime;
      part_words.delete();
      event_words.delete();
      event_length = -1;
    end
    part_words.push_back(data);
    if (part_words.size() == 4) begin
      event_words.push_back({part_words[0], part_words[1], part_words[2], part_words[3]});
      part_words.delete();
      if (event_words.size() == 1) begin
        event_length = int'(event_words[0][43:32]);
        if (event_length >= 160) long_headers++;
        if (event_words[0][63:56] !== 8'hEB) begin
          fail($sformatf("event header %h has no 0xEB marker", event_words[0]));
          event_length = 0;
        end
      end
      if (event_words.size() == event_length + 2) begin
        receiving = 0;
        receive_event(event_words);
      end
    end
  endfunction

  function automatic bit busy_constant(realtime from_time, realtime to_time, output bit value);
    bit level;
    int i;
    level = 0;
    i = 0;
    while (i < busy_change_time.size() && busy_change_time[i] <= from_time) begin
      level = busy_change_value[i];
      i++;
    end
    if (i == 0 && busy_change_time.size() > 0 && busy_change_time[0] > from_time) level = !busy_change_value[0];
    value = level;
    return !(i < busy_change_time.size() && busy_change_time[i] <= to_time);
  endfunction

  // link, status and D of each sub-packet, for the failure message
  function automatic string describe(logic [63:0] words [$]);
    string text;
    int position;
    text = $sformatf("%h:", words[0]);
    position = 1;
    for (int l = 0; l < LINKS && position + 1 < words.size(); l++) begin
      text = {text, $sformatf(" %0d/%0d/%0d", words[position + 1][63:61], words[position + 1][60:58],
                              words[position + 1][57:53])};
      position += 2 + int'(words[position + 1][57:53]);
    end
    return text;
  endfunction

  function automatic void compare_words(logic [63:0] words [$], logic [63:0] reference [$], dcc_event ev,
                                        string form);
    if (words.size() != reference.size()) begin
      fail($sformatf("event %0d (%s): %0d words, expected %0d; header %h, expected %h", ev.number, form,
                     words.size(), reference.size(), words[0], reference[0]));
      $display("  seen     %s\n  expected %s", describe(words), describe(reference));
      return;
    end
    foreach (words[i]) begin
      if (words[i] !== reference[i]) begin
        fail($sformatf("event %0d (%s) word %0d: %h, expected %h", ev.number, form, i, words[i],
                       reference[i]));
        $display("  seen     %s\n  expected %s", describe(words), describe(reference));
        return;
      end
    end
  endfunction

  // an event of triggers without packets: every link late or unaligned (or disabled), no data
  function automatic bit probe_consistent(logic [63:0] words [$]);
    logic [31:0] crc;
    logic [63:0] sp1;
    if (words.size() != 2 * LINKS + 2 || words[0][43:32] != 2 * LINKS || words[0][29]) return 0;
    for (int l = 0; l < LINKS; l++) begin
      sp1 = words[2 + 2 * l];
      if (sp1[63:61] != l || sp1[57:37] != 0) return 0;
      if (!(sp1[60:58] == ST_LATE || sp1[60:58] == ST_UNALIGNED || (sp1[60:58] == ST_DISABLED && !ctrl_shadow[l])))
        return 0;
      crc = crc_update(32'hFFFFFFFF, sp1);
      if (words[1 + 2 * l] !== {32'b0, crc}) return 0;
    end
    return 1;
  endfunction

  function automatic int expected_position(int number);
    foreach (expected[i]) if ((expected[i].number & 12'hFFF) == number) return i;
    return -1;
  endfunction

  // A count reaches its counter between the earliest and the latest time given. Before the window of
  // the last clear it is lost, after it counted, and inside it either.
  function automatic int clear_share(realtime earliest, realtime latest);
    if (clear_from < 0) return 0;
    if (latest < clear_from) return 1;
    if (earliest > clear_to) return 0;
    return 2;
  endfunction

  function automatic realtime earliest_count(dcc_event ev);
    if (ev == null) return 0;
    return ev.ready_time > 0 ? ev.ready_time : ev.trigger_time;
  endfunction

  // an event is stored after its data arrived and before its header leaves
  function automatic void count_stored(dcc_event ev, bit truncated);
    int share;
    share = clear_share(earliest_count(ev), header_time);
    if (share == 1) return;
    stored_high++;
    if (truncated) truncated_high++;
    if (share == 2) return;
    stored_low++;
    if (truncated) truncated_low++;
  endfunction

  function automatic void count_wild();
    int share;
    share = clear_share(wild_earliest, header_time);
    if (share == 1) return;
    stored_high++;
    if (share == 0) stored_low++;
  endfunction

  function automatic void count_dropped(dcc_event ev, realtime latest);
    int share;
    share = clear_share(earliest_count(ev), latest);
    if (share == 0) dropped_count++;
    else if (share == 2) dropped_maybe++;
  endfunction

  function automatic void receive_event(logic [63:0] words [$]);
    dcc_event ev;
    int number;
    int position;
    logic [3:0] flags;
    bit level;
    number = int'(words[0][55:44]);
    flags = words[0][31:28];
    received_count++;
    if (verbose) $display("%0.3f us: event %s", $realtime / 1000.0, describe(words));
    if (words[words.size() - 1] !== {8'hED, words[0][55:32], 32'b0})
      fail($sformatf("event %0d trailer %h does not match its header %h", number,
                     words[words.size() - 1], words[0]));
    if (words[0][27:0] !== 0 || flags[3]) fail($sformatf("event %0d header %h has bits set in [31] or [27:0]",
                                                          number, words[0]));
    position = expected_position(number);
    if (position < 0 && number >= wild_low && number < wild_high && probe_consistent(words)) begin
      if (wild_seen == 0) wild_first = number;
      wild_seen++;
      wild_low = number + 1;
      count_wild();
      return;
    end
    if (position < 0) begin
      fail($sformatf("event %0d was not expected (header %h)", number, words[0]));
      return;
    end
    for (int i = 0; i < position; i++) begin
      ev = expected.pop_front();
      if (ev.optional) continue;
      if (ev.may_drop) begin
        count_dropped(ev, header_time);
        continue;
      end
      if (ev.may_abort || ev.must_abort) begin
        stored_high++;
        truncated_high++;
        continue;
      end
      fail($sformatf("event %0d is missing (next seen %0d)", ev.number, number));
    end
    ev = expected.pop_front();
    if (ev.optional) ev.optional = 0;
    if (flags[1]) begin
      aborted_count++;
      count_stored(ev, 0);
      if (!(ev.may_abort || ev.must_abort)) fail($sformatf("event %0d aborted unexpectedly", number));
      if (words.size() != 2 || flags != 4'b0010)
        fail($sformatf("aborted event %0d: header %h, expected L 0 and flag [29] alone", number, words[0]));
      return;
    end
    if (ev.must_abort) fail($sformatf("event %0d was not aborted", number));
    if (ev.probe) begin
      if (!probe_consistent(words)) begin
        fail($sformatf("event %0d of a trigger without packets is not all late or unaligned", number));
        $display("  seen     %s", describe(words));
      end
      count_stored(ev, flags[0]);
      return;
    end
    if (!ev.built) ev.build(coef_shadow);
    if (flags[0]) begin
      if (!(ev.may_truncate || ev.must_truncate)) fail($sformatf("event %0d truncated unexpectedly", number));
      compare_words(words, ev.truncated, ev, "truncated");
    end else begin
      if (ev.must_truncate) fail($sformatf("event %0d stored whole, expected truncated", number));
      compare_words(words, ev.whole, ev, "whole");
    end
    count_stored(ev, flags[0]);

    // truncation state around the event's check, from 30 core cycles before its start to 120 after
    if (ev.ready_time > 0 && ev.may_truncate && !ev.may_cut) begin
      if (busy_constant(ev.ready_time - core_time(30), ev.ready_time + core_time(120), level)) begin
        if (level && !flags[0])
          fail($sformatf("event %0d stored whole while out_busy was high at its check", number));
        if (!level && flags[0] && trunc_on_shadow < BUFFER_WORDS - FULL_EVENT_WORDS - 8)
          fail($sformatf("event %0d truncated while out_busy was low at its check", number));
      end
    end
  endfunction

  function automatic void output_cut();
    dcc_event ev;
    receiving = 0;
    cuts++;
    if (event_words.size() == 0) return;
    ev = null;
    while (expected.size() > 1 && expected[0].optional && expected_position(int'(event_words[0][55:44])) > 0)
      void'(expected.pop_front());
    if (expected.size() > 0 && (expected[0].number & 12'hFFF) == int'(event_words[0][55:44])) ev = expected[0];
    if (ev == null || !ev.may_cut) begin
      fail($sformatf("output event %h cut off unexpectedly", event_words[0]));
      return;
    end
    void'(expected.pop_front());
    stored_high++;
    truncated_high++;
    if (!ev.built) ev.build(coef_shadow);
    foreach (event_words[i]) begin
      if (event_words[0][28] ? (i < ev.truncated.size() && event_words[i] !== ev.truncated[i])
                             : (i < ev.whole.size() && event_words[i] !== ev.whole[i])) begin
        fail($sformatf("cut event %0d word %0d: %h", ev.number, i, event_words[i]));
        break;
      end
    end
  endfunction

  // spi_miso is released whenever spi_cs_n is high
  realtime cs_high_since;
  always @(posedge spi_cs_n) cs_high_since = $realtime;
  always @(posedge clk_core) begin
    if (spi_cs_n === 1'b1 && !test_mode && $realtime - cs_high_since > 2.0 && $realtime > 5.0 && spi_miso !== 1'bz)
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
  end

  // spi master, mode 0

  // One process drives every frame, so that the frame code exists once in the compiled bench.
  logic [127:0] spi_request_bits;
  logic [127:0] spi_result_bits;
  int spi_request_count;
  bit spi_request_read;
  realtime spi_request_start;
  int spi_requests;
  int spi_completed;
  bit spi_lock;
  bit spi_ignored;

  task automatic spi_frame(input logic [127:0] bits_out, input int count, output logic [127:0] bits_in,
                           input bit is_read, input realtime start = -1);
    wait (!spi_lock);
    spi_lock = 1;
    spi_request_bits = bits_out;
    spi_request_count = count;
    spi_request_read = is_read;
    spi_request_start = start;
    spi_requests++;
    wait (spi_completed == spi_requests);
    bits_in = spi_result_bits;
    spi_lock = 0;
  endtask

  initial begin
    logic [127:0] bits_out;
    logic [127:0] bits_in;
    int count;
    bit is_read;
    realtime read_start;
    logic early_miso;
    spi_requests = 0;
    spi_completed = 0;
    spi_lock = 0;
    forever begin
      wait (spi_requests > spi_completed);
      bits_out = spi_request_bits;
      count = spi_request_count;
      is_read = spi_request_read;
      read_start = spi_request_start;
      bits_in = 0;
      spi_cs_n = 0;
      spi_mosi = bits_out[count - 1];
      #50;
      for (int i = 0; i < count; i++) begin
        spi_mosi = bits_out[count - 1 - i];
        #49;
        bits_in[count - 1 - i] = spi_miso;

        // the 50 ns output budget against spi_sclk puts each bit out before the falling edge
        if (is_read && i >= 2 && rst_n === 1'b1 && spi_miso !== early_miso)
          fail($sformatf("spi_miso changed after the falling edge before rising edge %0d", i));
        if (i >= 1 && rst_n === 1'b1 && !spi_ignored && spi_miso !== 1'b0 && spi_miso !== 1'b1)
          fail($sformatf("spi_miso is %b before rising edge %0d of a frame", spi_miso, i));
        if (is_read && i >= 8 && i <= 15 && rst_n === 1'b1 && spi_miso !== 1'b0)
          fail($sformatf("spi_miso is %b in turnaround bit %0d", spi_miso, i));
        #1;
        spi_sclk = 1;
        #49;
        early_miso = spi_miso;
        #1;
        spi_sclk = 0;
      end
      #50;

      // taken here as well, so that a clk_core edge in the same step never sees the time of the last rise
      cs_high_since = $realtime;
      spi_cs_n = 1;
      spi_mosi = random.next() & 1;
      #(100 + random.below(40));
      spi_result_bits = bits_in;

      // register reads of spi_read are judged here, so that the judging code exists once too
      if (is_read && read_start >= 0) begin
        if (bits_out[46:40] == REG_STATUS) status_read(bits_in[31:0], read_start);
        if (bits_out[46:40] == REG_DROPPED) dropped_read(bits_in[31:0], read_start);
      end
      spi_completed++;
    end
  end

  task automatic spi_write(logic [6:0] address, logic [31:0] data);
    logic [127:0] bits_in;
    spi_frame({88'b0, 1'b0, address, data}, 40, bits_in, 0);
  endtask

  // Every STATUS read: the unused bits read 0, and each flag reads 1 where something seen since the last
  // rst_n or clear requires it. DROP_SEEN is held to DROPPED in both directions, both being kept until a clear.
  function automatic bit flags_judged(realtime start);
    return rst_n === 1'b1 && !test_mode && start >= reset_rise_time && reset_fall_time < start;
  endfunction

  function automatic void status_read(logic [31:0] data, realtime start);
    if (!flags_judged(start)) return;
    if (data[31:16] !== 0 || data[7:6] !== 0) fail($sformatf("STATUS reads %h, with bits [7:6] or [31:16] set", data));
    status_last = data;
    if (data[STATUS_TRUNC_SEEN] === 1'b1) trunc_seen_reads++;
    if (start < flag_epoch) return;
    if (data[STATUS_TRUNC_SEEN] !== 1'b1 && trunc_seen_due)
      fail($sformatf("STATUS %h: TRUNC_SEEN low after an earlier read since the last clear found truncation", data));
    else if (data[STATUS_TRUNC_SEEN] !== 1'b1 && busy_seen_time >= 0 && busy_seen_time < start)
      fail($sformatf("STATUS %h: TRUNC_SEEN low after out_busy was high at %0.3f us", data, busy_seen_time / 1000.0));
    if (data[STATUS_DROP_SEEN] !== 1'b1 && drop_seen_due)
      fail($sformatf("STATUS %h: DROP_SEEN low after DROPPED read other than 0 since the last clear", data));
    if (data[STATUS_TRUNCATING] === 1'b1 || data[STATUS_TRUNC_SEEN] === 1'b1) trunc_seen_due = 1;
    if (data[STATUS_DROP_SEEN] === 1'b1) dropped_due = 1;
  endfunction

  function automatic void dropped_read(logic [31:0] data, realtime start);
    if (!flags_judged(start) || start < flag_epoch) return;
    if (data === 0 && dropped_due) fail("DROPPED reads 0 after an earlier read since the last clear found DROP_SEEN set");
    if (data !== 0) drop_seen_due = 1;
  endfunction

  task automatic spi_read(logic [6:0] address, output logic [31:0] data);
    logic [127:0] bits_in;
    realtime start;
    start = $realtime;
    spi_frame({80'b0, 1'b1, address, 40'(random.next())}, 48, bits_in, 1, start);
    data = bits_in[31:0];
  endtask

  // TRUNCATING and the two flags in one read, each 0 or 1, or 2 for either
  task automatic expect_flags(int truncating, int trunc_seen, int drop_seen, string name);
    logic [31:0] data;
    spi_read(REG_STATUS, data);
    if (truncating != 2 && data[STATUS_TRUNCATING] !== 1'(truncating))
      fail($sformatf("STATUS %h %s: TRUNCATING is %b, expected %0d", data, name, data[STATUS_TRUNCATING], truncating));
    if (trunc_seen != 2 && data[STATUS_TRUNC_SEEN] !== 1'(trunc_seen))
      fail($sformatf("STATUS %h %s: TRUNC_SEEN is %b, expected %0d", data, name, data[STATUS_TRUNC_SEEN], trunc_seen));
    if (drop_seen != 2 && data[STATUS_DROP_SEEN] !== 1'(drop_seen))
      fail($sformatf("STATUS %h %s: DROP_SEEN is %b, expected %0d", data, name, data[STATUS_DROP_SEEN], drop_seen));
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    spi_write(REG_CTRL, value);
    ctrl_shadow = value & CTRL_RESET;
  endtask

  task automatic configure(int link_timeout, int trunc_on, int trunc_off, int desc_min);
    spi_write(REG_LINK_TIMEOUT, link_timeout);
    spi_write(REG_TRUNC_ON, trunc_on);
    spi_write(REG_TRUNC_OFF, trunc_off);
    spi_write(REG_DESC_MIN, desc_min);
    link_timeout_shadow = link_timeout;
    trunc_on_shadow = trunc_on;
    trunc_off_shadow = trunc_off;
    desc_min_shadow = desc_min;
  endtask

  // coefficients
  localparam int COEF_RANDOM = 0;
  localparam int COEF_LOW = 1;
  localparam int COEF_STEP = 2;
  localparam int COEF_ZERO = 3;

  function automatic logic [31:0] make_coefficient(int mode);
    int frac;
    int mult;
    int offset;
    case (mode)
      COEF_LOW: begin
        frac = random.below(48);
        mult = random.below(24);
        offset = random.below(80);
      end
      COEF_STEP: begin
        frac = random.chance(50) ? 0 : 128;
        mult = random.chance(50) ? 0 : 64;
        offset = random.below(200);
      end
      COEF_ZERO: begin
        frac = 0;
        mult = 0;
        offset = 0;
      end
      default: begin
        frac = random.below(256);
        mult = random.below(256);
        offset = random.chance(90) ? random.below(400) : random.below(4096);
      end
    endcase
    return {8'(frac), 8'(mult), 4'b0, 12'(offset)};
  endfunction

  task automatic load_coefficients(int mode);
    foreach (coef_shadow[i]) coef_shadow[i] = make_coefficient(mode);
    write_coefficients();
  endtask

  task automatic write_coefficients();
    spi_write(REG_COEF_ADDR, 0);
    for (int i = 0; i < COEF_WORDS; i++) spi_write(REG_COEF_DATA, coef_shadow[i]);
  endtask

  // A load with no traffic holds the link clock for the shortest load of 297 frames, which halves its
  // processor time. The clock runs again before the load ends.
  task automatic hold_links_for_load();
    hold_link_until($realtime + (COEF_WORDS + 1) * 4200.0);
  endtask

  // A fetch waits up to 310 core cycles for the pipeline, so COEF_DATA is read once COEF_BUSY is low.
  task automatic check_coefficient(int address);
    logic [31:0] data;
    int polls;
    spi_write(REG_COEF_ADDR, address);
    spi_write(REG_COEF_CMD, 1);
    polls = 0;
    do begin
      spi_read(REG_STATUS, data);
      polls++;
    end while (data[STATUS_COEF_BUSY] && polls < 4);
    if (data[STATUS_COEF_BUSY]) fail("STATUS.COEF_BUSY stays high after a fetch");
    spi_read(REG_COEF_DATA, data);
    if (data !== coef_shadow[address]) begin
      int found;
      found = -1;
      foreach (coef_shadow[i]) if (coef_shadow[i] === data) found = i;
      fail($sformatf("coefficient %0d reads %h, expected %h (the word of address %0d)", address, data,
                     coef_shadow[address], found));
    end
  endtask

  function automatic dcc_event new_event(int number);
    dcc_event ev;
    ev = new(next_id, number);
    next_id++;
    ev.group4 = ctrl_shadow[8];
    ev.trigger_time = $realtime;
    events_by_id[ev.id] = ev;
    return ev;
  endfunction

  task automatic pulse_trigger();
    @(negedge lnk_clk);
    lnk_frame = 1;
    @(negedge lnk_clk);
    lnk_frame = 0;
  endtask

  // one trigger with every link delivering as its status says; returns the expected event
  task automatic issue_event(output dcc_event ev, input int status [LINKS], input int words [LINKS],
                             input traffic_t style);
    int sent;
    pulse_trigger();
    ev = new_event(trig_count);
    trig_count++;
    fill_event(ev, status, words, style, coef_shadow, random);
    ev.build(coef_shadow);
    ev.may_truncate = allow_truncation;
    sent = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (status[l] == ST_COMPLETE || status[l] == ST_SHORT) sent++;
      if (status[l] == ST_LATE || status[l] == ST_MISSING || status[l] == ST_UNALIGNED) link_bad_slots[l]++;
    end
    ev.pending_links = sent;
    foreach (status[l]) if (ctrl_shadow[l] && !(status[l] == ST_COMPLETE || status[l] == ST_SHORT)) ev.pending_links = -1000;
    for (int l = 0; l < LINKS; l++)
      if (status[l] == ST_COMPLETE || status[l] == ST_SHORT) push_packet(l, ev, ev.slots[l].words, 1);
    expected.push_back(ev);
  endtask

  function automatic void all_status(output int status [LINKS], output int words [LINKS]);
    for (int l = 0; l < LINKS; l++) begin
      status[l] = ctrl_shadow[l] ? ST_COMPLETE : ST_DISABLED;
      words[l] = PACKET_WORDS;
    end
  endfunction

  task automatic plain_event(output dcc_event ev, input traffic_t style);
    int status [LINKS];
    int words [LINKS];
    all_status(status, words);
    issue_event(ev, status, words, style);
  endtask

  // a trigger whose acceptance is not known: it counts only if its all-late event appears
  task automatic probe_trigger(input int wait_cycles, output bit counted);
    dcc_event ev;
    pulse_trigger();
    ev = new_event(trig_count);
    for (int l = 0; l < LINKS; l++) ev.slots[l].status = ctrl_shadow[l] ? ST_LATE : ST_DISABLED;
    ev.build(coef_shadow);
    ev.optional = 1;
    ev.probe = 1;
    ev.may_truncate = 1;
    expected.push_back(ev);
    link_cycles(wait_cycles);
    counted = 0;
    if (expected.size() > 0 && expected[expected.size() - 1] == ev && ev.optional) begin
      void'(expected.pop_back());
    end else if (!ev.optional) begin
      counted = 1;
      trig_count++;
      for (int l = 0; l < LINKS; l++) if (ctrl_shadow[l]) link_bad_slots[l]++;
    end
  endtask

  // resets
  task automatic apply_rst_n(realtime low_time);
    rst_n = 0;
    bench_armed = 0;
    #(low_time);
    rst_n = 1;
  endtask

  function automatic void reset_model();
    trig_count = 0;
    refused_count = 0;
    stored_low = 0;
    stored_high = 0;
    dropped_count = 0;
    dropped_maybe = 0;
    truncated_low = 0;
    truncated_high = 0;
    aborted_count = 0;
    clear_from = -1;
    clear_to = -1;
    foreach (link_discarded[l]) begin
      link_discarded[l] = 0;
      link_losses[l] = 0;
      link_bad_slots[l] = 0;
    end
    ctrl_shadow = CTRL_RESET;
    link_timeout_shadow = 2048;
    trunc_on_shadow = 3072;
    trunc_off_shadow = 2048;
    desc_min_shadow = (3 * desc_entries) / 4;
    start_chain_valid = 0;
  endfunction

  // everything not yet seen may be lost, cut, aborted or discarded by a reset
  function automatic void expect_reset_losses();
    foreach (expected[i]) begin
      expected[i].may_drop = 0;
      expected[i].may_abort = 1;
      expected[i].may_cut = 1;
      expected[i].optional = 1;
    end
    start_chain_valid = 0;
  endfunction

  task automatic wait_armed();
    logic [31:0] status;
    link_cycles(80);
    spi_read(REG_STATUS, status);
    if (!status[STATUS_ARMED]) fail($sformatf("STATUS %h: link side not armed 80 link cycles after a reset", status));
    if (status[STATUS_RESET_BUSY]) fail($sformatf("STATUS %h: RESET_BUSY still set", status));
    bench_armed = 1;
  endtask

  task automatic start_run(int coef_mode, bit load = 1);
    logic [31:0] data;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    spi_cs_n = 1;
    spi_sclk = 0;
    spi_mosi = 0;
    lnk_frame = 0;
    lnk_d = 0;
    link_errors_exact = 1;
    for (int l = 0; l < LINKS; l++) link_slip[l] = random.below(8);
    reset_model();
    #(1200 + random.below(300));
    rst_n = 1;
    spi_read(REG_ID, data);
    if (data !== CHIP_ID) fail($sformatf("ID reads %h", data));
    if (load) begin
      hold_links_for_load();
      load_coefficients(coef_mode);
    end
    spi_read(REG_OCCUPANCY, data);
    desc_entries = int'(data[21:16]);
    if (data[12:0] != 0 || desc_entries < 16 || desc_entries > 48)
      fail($sformatf("OCCUPANCY reads %h after reset", data));
    desc_min_shadow = (3 * desc_entries) / 4;
    expect_register(REG_DESC_MIN, desc_min_shadow, "DESC_MIN after reset");
    if ($value$plusargs("desc_entries=%d", expected_descriptors) && expected_descriptors != desc_entries)
      fail($sformatf("%0d free descriptors, expected %0d", desc_entries, expected_descriptors));
    wait_armed();
  endtask

  // memory self-test state
  logic [8:0] mbist_select;
  int mbist_first;
  int mbist_last;
  mbist_diag_t mbist_diag;
  realtime mbist_bit39;
  realtime mbist_window_end;
  int mbist_runs;
  longint mbist_run_cycles;

  // starts swept across the end of a register reset and of rst_n
  localparam int MBIST_REGISTER_STEPS = 12;
  localparam int MBIST_RST_N_STEPS = 6;

  // end of a run: drain, then every counter against what was seen
  task automatic drain(realtime limit);
    realtime start;
    start = $realtime;
    while (expected.size() > 0 && $realtime - start < limit) #1000;

    // a trigger counted by mistake shows up as an extra all-late event
    if (quiet_time >= 0) #(quiet_time);
    else #(link_time(link_timeout_shadow) + core_time(800));
    while (expected.size() > 0 && (expected[0].optional || expected[0].may_drop)) begin
      if (expected[0].may_drop && !expected[0].optional) count_dropped(expected[0], $realtime);
      else if (expected[0].may_abort) begin
        stored_high++;
        truncated_high++;
      end
      void'(expected.pop_front());
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d events never seen, first %0d", expected.size(), expected[0].number));
      expected.delete();
    end
  endtask

  // LINK_ERRORS fields stop at 255
  function automatic logic [7:0] error_field(int count);
    return count > 255 ? 8'hFF : 8'(count);
  endfunction

  task automatic check_counters(bit idle = 1);
    logic [31:0] data;
    logic [31:0] dropped;
    spi_read(REG_EVENTS, data);
    if (int'(data) < stored_low || int'(data) > stored_high)
      fail($sformatf("EVENTS reads %0d, expected %0d to %0d", data, stored_low, stored_high));
    spi_read(REG_DROPPED, dropped);
    if (int'(dropped) < dropped_count || int'(dropped) > dropped_count + dropped_maybe)
      fail($sformatf("DROPPED reads %0d, expected %0d to %0d", dropped, dropped_count, dropped_count + dropped_maybe));
    spi_read(REG_TRUNCATED, data);
    if (int'(data) < truncated_low || int'(data) > truncated_high)
      fail($sformatf("TRUNCATED reads %0d, expected %0d to %0d", data, truncated_low, truncated_high));
    expect_register(REG_TRIG_REFUSED, refused_count, "TRIG_REFUSED");
    if (check_cycles && stored_low > 0) begin
      spi_read(REG_CYCLES_MAX, data);
      if (data[31:10] != 0 || data[9:0] < 302 || data[9:0] > 330)
        fail($sformatf("CYCLES_MAX reads %0d, expected 302 to 330", data));
    end
    if (link_errors_exact)
      for (int l = 0; l < LINKS; l++)
        expect_register(REG_LINK_ERRORS + l, {8'b0, error_field(link_bad_slots[l]), error_field(link_losses[l]),
                                              error_field(link_discarded[l])}, $sformatf("LINK_ERRORS[%0d]", l));
    if (idle) begin
      expect_register(REG_OCCUPANCY, {10'b0, 6'(desc_entries), 16'b0}, "OCCUPANCY at idle");
      spi_read(REG_STATUS, data);
      if (data[STATUS_RESET_BUSY] || !data[STATUS_ARMED] || data[STATUS_COEF_BUSY])
        fail($sformatf("STATUS reads %h at idle", data));
      if (data[STATUS_TRUNCATING] !== (desc_min_shadow > desc_entries))
        fail($sformatf("STATUS.TRUNCATING is %b at idle", data[STATUS_TRUNCATING]));
      if (data[STATUS_DROP_SEEN] !== 1'b0 && dropped === 0)
        fail($sformatf("STATUS %h: DROP_SEEN set at idle with DROPPED at 0", data));
      if (out_busy !== (desc_min_shadow > desc_entries)) fail($sformatf("out_busy is %b at idle", out_busy));
    end
  endtask

  task automatic finish_run();
    $display("%s: %0d output events checked, %0d cut by a reset", test_name, received_count, cuts);
    if (mbist_runs > 0)
      $display("%s: %0d self-test starts, %0d core cycles in the runs that ended", test_name, mbist_runs, mbist_run_cycles);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    realtime limit;
    limit = 6.0e6;
    void'($value$plusargs("limit_ns=%f", limit));
    #(limit);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // traffic helpers
  task automatic run_traffic(int count, int spacing, traffic_t style);
    dcc_event ev;
    for (int k = 0; k < count; k++) begin
      plain_event(ev, style);
      link_cycles(spacing - 2);
    end
  endtask

  task automatic wait_ready(dcc_event ev);
    while (ev.ready_time == 0) @(negedge lnk_clk);
  endtask

  // the start of the next output event
  task automatic wait_header();
    wait (receiving === 1'b0);
    wait (receiving === 1'b1);
  endtask

  function automatic int queue_cycles();
    return links.pending_cycles(link_nibble, link_slip);
  endfunction

  bit poll_running;

  // register reads beside traffic
  task automatic poll_registers(int rounds);
    logic [31:0] data;
    int last_events;
    last_events = 0;
    for (int r = 0; r < rounds && poll_running; r++) begin
      spi_read(REG_OCCUPANCY, data);
      if (data[12:0] > BUFFER_WORDS || int'(data[21:16]) > desc_entries)
        fail($sformatf("OCCUPANCY reads %h", data));
      spi_read(REG_EVENTS, data);
      if (int'(data) < last_events) fail($sformatf("EVENTS went back from %0d to %0d", last_events, data));
      last_events = int'(data);
      spi_read(REG_STATUS, data);
      if (data[STATUS_RESET_BUSY] || !data[STATUS_ARMED]) fail($sformatf("STATUS reads %h in traffic", data));
    end
  endtask

  // sustained 200 kHz, every channel above threshold
  task automatic test_workload();
    int count;
    logic [31:0] data;
    count = 60;
    void'($value$plusargs("events=%d", count));
    start_run(COEF_LOW);
    if (status_last[STATUS_TRUNC_SEEN] !== 1'b0 || status_last[STATUS_DROP_SEEN] !== 1'b0)
      fail($sformatf("STATUS %h: a data-loss flag set after rst_n", status_last));
    allow_truncation = 1;
    poll_running = 1;
    fork
      poll_registers(1000);
    join_none

    // the window of sustained traffic, for the activity of the power analysis
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    run_traffic(count, 401, traffic(100, 0, 30, 50, 1));
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    poll_running = 0;
    $display("workload: TRUNC_SEEN read 1 in %0d reads beside the traffic", trunc_seen_reads);
    if (trunc_seen_reads == 0) fail("TRUNC_SEEN never read 1 beside the sustained traffic");
    drain(2.0e6);
    #20000;
    check_counters();
    if (dropped_count != 0) fail($sformatf("%0d events dropped", dropped_count));
    spi_read(REG_CYCLES_MAX, data);
    $display("FIGURE event_cycles %0d", data[9:0]);
    if (data[31:10] != 0 || data[9:0] < 302 || data[9:0] > 330) fail($sformatf("CYCLES_MAX reads %h", data));
    $display("workload: %0d events, %0d truncated", stored_low, truncated_low);
    workload_flags();
  endtask

  // After the window: a clear at idle, every descriptor taken until an event is dropped, a clear while
  // DESC_MIN holds truncation on, and CORE_RST with the buffer full.
  task automatic workload_flags();
    logic [31:0] data;
    expect_flags(0, 1, 0, "after the sustained traffic");
    clear_now(clear_value());
    expect_flags(0, 0, 0, "after a clear at idle");

    use_up_descriptors();
    wait_drop("with every descriptor taken");
    link_cycles(800);
    expect_flags(2, 1, 1, "after a drop and further traffic");

    spi_write(REG_DESC_MIN, (3 * desc_entries) / 4);
    desc_min_shadow = (3 * desc_entries) / 4;
    link_cycles(400);
    clear_now(clear_value());
    expect_flags(1, 1, 2, "after a clear while truncation is on");

    filler_running = 0;
    link_cycles(400);
    core_reset();
    if (status_last[STATUS_TRUNC_SEEN] !== 1'b1) fail($sformatf("STATUS %h: TRUNC_SEEN lost in CORE_RST", status_last));
    spi_read(REG_DROPPED, data);
    expect_flags(0, 1, 2, "after CORE_RST");
    clear_now(clear_value());
    expect_flags(0, 0, 0, "after a clear that followed CORE_RST");
    check_counters();
  endtask

  // vectors of the reference model, sent verbatim and compared word for word
  logic [31:0] link_words [64 * LINKS * PACKET_WORDS];
  logic [15:0] expect_words [20000];

  task automatic test_mixed();
    logic [31:0] config_words [8];
    logic [31:0] coef_file [COEF_WORDS];
    int count;
    int total;
    dcc_event ev;
    foreach (config_words[i]) config_words[i] = 32'hDEAD0000 + i;
    $readmemh("tests/cases/mixed/config.hex", config_words);
    if (config_words[7] !== 0 || config_words[5] > 64 || config_words[6] > 20000) begin
      fail("tests/cases/mixed/config.hex is missing or malformed");
      finish_run();
    end
    count = int'(config_words[5]);
    total = int'(config_words[6]);
    foreach (coef_file[i]) coef_file[i] = 32'hDEADBEEF;
    $readmemh("tests/cases/mixed/coef.hex", coef_file);
    $readmemh("tests/cases/mixed/links.hex", link_words);
    $readmemh("tests/cases/mixed/expect.hex", expect_words);
    if (coef_file[COEF_WORDS - 1] === 32'hDEADBEEF || $isunknown(link_words[count * LINKS * PACKET_WORDS - 1]) ||
        $isunknown(expect_words[total - 1])) begin
      fail("mixed vectors are missing or short");
      finish_run();
    end
    start_run(COEF_ZERO, 0);
    coef_shadow = coef_file;
    hold_links_for_load();
    write_coefficients();
    write_ctrl(config_words[0]);
    configure(config_words[1], config_words[2], config_words[3], config_words[4]);
    link_cycles(20);
    collect_framed = 1;
    for (int e = 0; e < count; e++) begin
      pulse_trigger();
      ev = new_event(trig_count);
      trig_count++;
      for (int l = 0; l < LINKS; l++) begin
        ev.slots[l].status = ctrl_shadow[l] ? ST_COMPLETE : ST_DISABLED;
        ev.slots[l].words = 0;
        for (int w = 0; w < PACKET_WORDS; w++) begin
          ev.slots[l].data[w] = link_words[(e * LINKS + l) * PACKET_WORDS + w];
          if (ev.slots[l].status == ST_COMPLETE && w > 0 && ev.slots[l].data[w] == LINK_IDLE &&
              ev.slots[l].words == 0) ev.slots[l].words = w;
        end
        if (ev.slots[l].status == ST_COMPLETE && ev.slots[l].words != 0) begin
          ev.slots[l].status = ST_SHORT;
          for (int w = ev.slots[l].words; w < PACKET_WORDS; w++) ev.slots[l].data[w] = 0;
        end else if (ev.slots[l].status == ST_COMPLETE) ev.slots[l].words = PACKET_WORDS;
        if (ctrl_shadow[l])
          for (int w = 0; w < PACKET_WORDS; w++)
            push_word(l, link_words[(e * LINKS + l) * PACKET_WORDS + w], w == PACKET_WORDS - 1 ? ev.id : 0);
      end
      ev.pending_links = $countones(ctrl_shadow[7:0]);
      ev.build(coef_shadow);
      expected.push_back(ev);
      link_cycles(399);
    end
    drain(1.0e6);
    #5000;
    collect_framed = 0;
    if (framed_words.size() != total)
      fail($sformatf("%0d framed output words, the vectors have %0d", framed_words.size(), total));
    foreach (framed_words[i]) begin
      if (i >= total) break;
      if (framed_words[i] !== expect_words[i]) begin
        fail($sformatf("framed word %0d is %h, the vectors have %h", i, framed_words[i], expect_words[i]));
        break;
      end
    end
    check_counters();
    sustained_below_off();
  endtask

  // Events at 200 kHz with TRUNC_ON below TRUNC_OFF, so that truncation ends below TRUNC_ON. Full
  // events fill the buffer up to TRUNC_ON, and then three in five are full, so that truncation starts
  // and ends several times.
  localparam int SUSTAINED_EVENTS = 30;
  localparam int FILLING_EVENTS = 12;

  task automatic sustained_below_off();
    dcc_event ev;
    realtime phase_start;
    int rises;
    int falls;
    configure(2048, 1500, 2048, 27);
    allow_truncation = 1;
    phase_start = $realtime;
    for (int k = 0; k < SUSTAINED_EVENTS; k++) begin
      if (k < FILLING_EVENTS || random.chance(60)) plain_event(ev, traffic(100, 0, 100, 100, 1));
      else plain_event(ev, traffic(100, 0, 30, 50, 1));
      link_cycles(399);
    end
    drain(1.0e6);
    rises = 0;
    falls = 0;
    foreach (busy_change_time[i]) begin
      if (busy_change_time[i] > phase_start && busy_change_value[i]) rises++;
      if (busy_change_time[i] > phase_start && !busy_change_value[i] && rises > 0) falls++;
    end
    $display("mixed: out_busy rose %0d and fell %0d times in %0d events with TRUNC_ON 1500 and TRUNC_OFF 2048, %0d truncated",
             rises, falls, SUSTAINED_EVENTS, truncated_low);
    if (rises < 3 || falls < 3)
      fail($sformatf("truncation started %0d and ended %0d times, expected 3 or more", rises, falls));
    check_counters();
  endtask

  // Short events at 200 kHz, each held truncated by DESC_MIN, carry EVENTS and TRUNCATED past 511
  // and the unaligned links' LINK_ERRORS [23:16] to its limit. The coefficients load beside the
  // first 250 of them, to save that time, which is safe because no event holds a channel word.
  localparam int LONG_RUN_EVENTS = 520;

  task automatic long_count_run();
    dcc_event ev;
    logic [31:0] data;
    int status [LINKS];
    int words [LINKS];
    for (int l = 4; l < LINKS; l++) link_garbage[l] = 1;
    start_run(COEF_LOW, 0);
    configure(2048, 3072, 2048, 63);
    fork
      load_coefficients(COEF_LOW);
      for (int k = 0; k < LONG_RUN_EVENTS; k++) begin
        for (int l = 0; l < LINKS; l++) begin
          status[l] = l < 4 ? ST_SHORT : ST_UNALIGNED;
          words[l] = 1 + random.below(2);
        end
        issue_event(ev, status, words, traffic(50, 10, 30, 30));
        ev.must_truncate = 1;
        link_cycles(399);
      end
    join
    drain(1.0e6);
    spi_read(REG_EVENTS, data);
    $display("truncation: EVENTS reads %0d after %0d short events", data, LONG_RUN_EVENTS);
    if (data != LONG_RUN_EVENTS) fail($sformatf("EVENTS reads %0d after %0d events", data, LONG_RUN_EVENTS));
    expect_register(REG_TRUNCATED, LONG_RUN_EVENTS, "TRUNCATED after the long run");
    for (int l = 0; l < LINKS; l++)
      expect_register(REG_LINK_ERRORS + l, l < 4 ? 0 : 32'h00FF0000, $sformatf("LINK_ERRORS[%0d] after the long run", l));

    // links 4 to 7 align for the first time, which is no loss
    for (int l = 4; l < LINKS; l++) link_garbage[l] = 0;
    link_cycles(200);
    spi_read(REG_STATUS, data);
    if (data[15:8] !== 8'hFF) fail($sformatf("STATUS.ALIGNED reads %h after the long run", data[15:8]));
    check_counters();
  endtask

  // With TRUNC_OFF above TRUNC_ON, truncation ends only below both. An event of TRUNC_ON + 1 words
  // into an empty buffer sets it, and a short event whose packets close right behind is checked
  // at least five cycles after that event's last allocation. It must be truncated, since the
  // occupancy falls below TRUNC_ON only once two body words of the first have been sent.
  localparam int KEPT_CHANNELS = 28;

  task automatic truncation_above_on();
    dcc_event first;
    dcc_event second;
    int status [LINKS];
    int words [LINKS];
    int offset;
    configure(2048, 127, 4096, 0);

    // 28 channels of 32 bits on every link fill 14 data words, so the body has 8 x 16 = 128 words
    all_status(status, words);
    first = new_event(trig_count);
    fill_event(first, status, words, traffic(100, 0, 100, 100, 1), coef_shadow, random);
    for (int l = 0; l < LINKS; l++) begin
      offset = random.below(CHANNELS);
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] word;
        word = first.slots[l].data[3 + c];
        if ((c + offset) % CHANNELS < KEPT_CHANNELS) first.slots[l].data[3 + c] = {2'b11, word[29:0]};
        else first.slots[l].data[3 + c] = {2'b00, 10'd0, word[19:0]};
      end
    end
    first.build(coef_shadow);
    if (first.whole_words() != 128)
      fail($sformatf("the event above TRUNC_ON has %0d words, not 128", first.whole_words()));
    first.pending_links = LINKS;

    // five-word packets, two kept channels on every link
    for (int l = 0; l < LINKS; l++) begin
      status[l] = ST_SHORT;
      words[l] = 5;
    end
    second = new_event(trig_count + 1);
    fill_event(second, status, words, traffic(100, 0, 100, 100, 1), coef_shadow, random);
    second.build(coef_shadow);
    second.pending_links = LINKS;
    second.must_truncate = 1;
    trig_count += 2;

    @(negedge lnk_clk);
    lnk_frame = 1;
    @(negedge lnk_clk);
    @(negedge lnk_clk);
    lnk_frame = 0;
    for (int l = 0; l < LINKS; l++) begin
      push_packet(l, first, PACKET_WORDS, 1);
      push_packet(l, second, 5, 1);
    end
    expected.push_back(first);
    expected.push_back(second);
    drain(1.0e6);
  endtask

  // truncation entry and exit, fixed settings, and the highest threshold
  task automatic test_truncation();
    dcc_event ev;
    logic [31:0] data;
    bit rose;
    bit fell;
    int truncated_before;
    realtime phase_start;
    long_count_run();
    allow_truncation = 1;

    // entry and exit on occupancy
    configure(2048, 1200, 600, 0);
    truncated_before = truncated_low;
    phase_start = $realtime;
    fork
      begin
        wait (out_busy === 1'b1);
        #3000;
        spi_read(REG_STATUS, data);
        if (out_busy === 1'b1 && !data[STATUS_TRUNCATING])
          fail($sformatf("STATUS %h: TRUNCATING low while out_busy is high", data));
      end
    join_none
    run_traffic(14, 330, traffic(100, 0, 100, 100, 1));
    drain(1.0e6);
    rose = 0;
    fell = 0;
    foreach (busy_change_time[i]) begin
      if (busy_change_time[i] > phase_start && busy_change_value[i]) rose = 1;
      if (busy_change_time[i] > phase_start && !busy_change_value[i] && rose) fell = 1;
    end
    if (!rose || !fell) fail($sformatf("out_busy did not rise and fall (rose %b fell %b)", rose, fell));
    if (truncated_low - truncated_before < 2) fail("the burst truncated fewer than two events");
    for (int k = 0; k < 3; k++) begin
      plain_event(ev, traffic(100, 0, 100, 100, 1));
      ev.may_truncate = 0;
      link_cycles(1800);
    end
    drain(1.0e6);
    check_counters();

    // an event's last allocation at TRUNC_ON leaves truncation off, one word above sets it
    for (int k = 0; k < 2; k++) begin
      int status [LINKS];
      int words [LINKS];
      dcc_event first;
      all_status(status, words);
      first = new_event(trig_count);
      fill_event(first, status, words, traffic(60, 5, 40, 40), coef_shadow, random);
      first.build(coef_shadow);
      configure(2048, first.whole_words() - 1 + k, 1, 0);
      pulse_trigger();
      trig_count++;
      first.pending_links = LINKS;
      for (int l = 0; l < LINKS; l++) push_packet(l, first, PACKET_WORDS, 1);
      expected.push_back(first);
      link_cycles(399);
      plain_event(ev, traffic(60, 5, 40, 40));
      if (k == 0) ev.must_truncate = 1;
      else ev.may_truncate = 0;
      drain(1.0e6);
    end

    truncation_above_on();

    // Truncation is held while fewer than DESC_MIN descriptors are free, not at DESC_MIN itself. A
    // long event ahead keeps the framer busy, so the middle one still holds its descriptor when the
    // last is checked, whether a descriptor comes free at the start or at the end of its sending.
    configure(2048, 3072, 2048, desc_entries);
    plain_event(ev, traffic(100, 0, 100, 100, 1));
    ev.may_truncate = 0;
    link_cycles(399);
    plain_event(ev, traffic(60, 5, 40, 40));
    link_cycles(399);
    plain_event(ev, traffic(60, 5, 40, 40));
    ev.must_truncate = 1;
    drain(1.0e6);
    if (out_busy !== 1'b0) fail("out_busy high at idle with DESC_MIN equal to the descriptor count");

    // every allocation sets truncation, which then ends only below both thresholds
    configure(2048, 0, 0, 0);
    plain_event(ev, traffic(60, 5, 40, 40));
    ev.may_truncate = 0;
    for (int k = 0; k < 3; k++) begin
      link_cycles(399);
      plain_event(ev, traffic(60, 5, 40, 40));
      ev.must_truncate = 1;
    end
    drain(1.0e6);
    if (out_busy !== 1'b1) fail("out_busy fell at an empty buffer with TRUNC_OFF at 0");

    // No occupancy lies below a TRUNC_ON of 0, so TRUNC_OFF at 1 leaves truncation on, and a TRUNC_ON
    // written above the occupancy ends it without an event.
    spi_write(REG_TRUNC_OFF, 1);
    trunc_off_shadow = 1;
    plain_event(ev, traffic(60, 5, 40, 40));
    ev.must_truncate = 1;
    drain(1.0e6);
    if (out_busy !== 1'b1) fail("out_busy fell at an empty buffer with TRUNC_ON at 0 and TRUNC_OFF at 1");
    spi_write(REG_TRUNC_ON, 1);
    trunc_on_shadow = 1;
    link_cycles(20);
    if (out_busy !== 1'b0) fail("out_busy stays high at an empty buffer after TRUNC_ON was written to 1");
    plain_event(ev, traffic(60, 5, 40, 40));
    ev.may_truncate = 0;
    link_cycles(399);
    plain_event(ev, traffic(60, 5, 40, 40));
    ev.must_truncate = 1;
    drain(1.0e6);

    // held on by the descriptor count alone
    configure(2048, 3072, 2048, 63);
    plain_event(ev, traffic(60, 5, 40, 40));
    link_cycles(399);
    for (int k = 0; k < 3; k++) begin
      plain_event(ev, traffic(80, 5, 40, 40));
      ev.must_truncate = 1;
      link_cycles(399);
    end
    drain(1.0e6);
    if (out_busy !== 1'b1) fail("out_busy low at idle with DESC_MIN above the descriptor count");
    check_counters();
    configure(2048, 3072, 2048, 4);
    plain_event(ev, traffic(60, 5, 40, 40));
    drain(1.0e6);
    if (out_busy !== 1'b0) fail("out_busy stays high at idle after DESC_MIN returned to 4");

    // highest threshold, full events faster than the output drains
    configure(2048, 4095, 4094, 0);
    truncated_before = truncated_low;
    for (int k = 0; k < 38; k++) begin
      plain_event(ev, traffic(100, 0, 100, 100, 1));
      ev.may_drop = 1;
      link_cycles(328);
    end
    drain(2.0e6);
    #5000;
    check_counters();
    $display("truncation: %0d of 38 full events truncated at the highest thresholds", truncated_low - truncated_before);
    if (truncated_low == truncated_before) fail("no full event was truncated for want of room at the highest thresholds");
  endtask

  // descriptors and buffer run out: refused, dropped and truncated events
  task automatic test_full();
    dcc_event ev;
    int status [LINKS];
    int words [LINKS];
    int rounds;
    int truncated_before;
    int polls;
    logic [31:0] data;
    start_run(COEF_LOW);
    allow_truncation = 1;

    // a seventh trigger finds every slot taken
    all_status(status, words);
    for (int k = 0; k < 6; k++) begin
      @(negedge lnk_clk);
      lnk_frame = 1;
      ev = new_event(trig_count);
      trig_count++;
      fill_event(ev, status, words, traffic(30, 5, 30, 30), coef_shadow, random);
      ev.build(coef_shadow);
      ev.pending_links = LINKS;
      for (int l = 0; l < LINKS; l++) push_packet(l, ev, PACKET_WORDS, 1);
      expected.push_back(ev);
    end
    @(negedge lnk_clk);
    lnk_frame = 1;
    ev = new_event(trig_count);
    trig_count++;
    refused_count++;
    fill_event(ev, status, words, traffic(30, 5, 30, 30), coef_shadow, random);
    for (int l = 0; l < LINKS; l++) begin
      push_packet(l, ev, PACKET_WORDS, 0);
      link_discarded[l]++;
    end
    @(negedge lnk_clk);
    lnk_frame = 0;
    link_cycles(queue_cycles() + 200);
    drain(1.0e6);
    check_counters();

    // slots stay taken until the core has read them
    begin
      logic [31:0] refused_before;
      logic [31:0] data;
      int first;
      spi_read(REG_TRIG_REFUSED, refused_before);
      first = trig_count;
      for (int k = 0; k < 6; k++) begin
        @(negedge lnk_clk);
        lnk_frame = 1;
        ev = new_event(trig_count);
        trig_count++;
        fill_event(ev, status, words, traffic(30, 5, 30, 30), coef_shadow, random);
        ev.build(coef_shadow);
        for (int l = 0; l < LINKS; l++) push_packet(l, ev, PACKET_WORDS, 0);
        expected.push_back(ev);
      end
      @(negedge lnk_clk);
      lnk_frame = 0;
      link_cycles(PACKET_WORDS * 8 + 10);
      lnk_frame = 1;
      link_cycles(400);
      lnk_frame = 0;
      wild_low = first + 6;
      wild_high = first + 6 + 400;
      wild_seen = 0;
      wild_first = 0;
      link_cycles(queue_cycles() + 2600);
      drain(1.0e6);
      spi_read(REG_TRIG_REFUSED, data);
      $display("full: a flood of 400 triggers on six taken slots, %0d accepted and %0d refused", wild_seen,
               data - refused_before);
      if (wild_seen < 1 || wild_seen > 2 || int'(data - refused_before) + wild_seen != 400)
        fail($sformatf("a flood of 400 triggers while six slots were taken: %0d accepted, %0d refused",
                       wild_seen, data - refused_before));
      refused_count += int'(data - refused_before);
      for (int l = 0; l < LINKS; l++) link_bad_slots[l] += wild_seen;
      trig_count = first + 6 + 400;
      wild_high = 0;
      check_counters();
    end

    // buffer, then descriptors, run out
    configure(2048, 4095, 4094, 0);
    truncated_before = truncated_low;
    rounds = 40 + desc_entries;
    for (int k = 0; k < rounds; k++) begin
      plain_event(ev, traffic(100, 0, 100, 100, 1));
      ev.may_drop = 1;
      link_cycles(328);
    end
    reset_on_dropped();

    // the stored events leave intact, and the dropped ones at the end of the queue never come
    polls = 0;
    do begin
      link_cycles(2000);
      spi_read(REG_OCCUPANCY, data);
      polls++;
    end while ((data[12:0] != 0 || data[21:16] != desc_entries) && polls < 40);
    drain(output_time(FULL_EVENT_WORDS + 2));
    #5000;
    check_counters();
    $display("full: %0d stored, %0d truncated, %0d dropped", stored_low, truncated_low, dropped_count);
    if (truncated_low == truncated_before) fail("no event was truncated for want of room in the buffer");
    if (dropped_count == 0) fail("no event was dropped with the buffer and descriptors full");
  endtask

  // LINK_RST in the channels of an event that was dropped for want of a descriptor
  task automatic reset_on_dropped();
    dcc_event ev;
    dcc_event doomed;
    logic [31:0] data;
    int seen;
    int spacing;
    bit met;
    realtime checked_by;
    realtime read_start;
    realtime next_return;
    realtime ready_at;
    realtime reset_at;
    met = 0;
    for (int attempt = 0; attempt < 8 && !met; attempt++) begin

      // Full events until a whole one starts to leave. Its descriptor came back as its header was
      // fetched, and the next one comes back only as its trailer is. The spacing varies, because at
      // 9.072 ns a full event leaves in almost exactly three spacings of 328 link cycles, which would
      // meet every attempt in the same phase.
      seen = long_headers;
      while (long_headers == seen) begin
        spacing = 326 + random.below(40);
        plain_event(ev, traffic(100, 0, 100, 100, 1));
        ev.may_drop = 1;
        for (int k = 0; k < spacing && long_headers == seen; k++) @(negedge lnk_clk);
      end
      next_return = header_time + output_time(event_length);

      // The packet still on the links takes the returned descriptor, whose event is checked within
      // 60 core cycles of being ready, and OCCUPANCY is read after that. No descriptor free then
      // means that every event checked before the next return is dropped. The core takes the read
      // at bit 7 of the frame, 800 ns in, and the frame of the reset can start 5.05 us after the read.
      checked_by = $realtime + link_time(queue_cycles()) + core_time(60);
      read_start = checked_by - 800.0 > $realtime ? checked_by - 800.0 : $realtime;
      reset_at = read_start + 9150.0;
      if (reset_at - core_time(135) + core_time(60) > next_return) begin
        if (verbose) $display("%0.3f us: attempt %0d skipped, the %0d-word event ends too soon", $realtime / 1000.0,
                              attempt, event_length);
        continue;
      end

      // the next event, ready 135 core cycles before bit 39 of LINK_RST
      fork
        begin
          #(read_start - $realtime);
          spi_read(REG_OCCUPANCY, data);
        end
        begin
          #(reset_at - core_time(135) - link_time(PACKET_WORDS * 8 + 10) - $realtime);
          plain_event(doomed, traffic(100, 0, 100, 100, 1));
          doomed.may_drop = 1;
          ready_at = $realtime + link_time(queue_cycles());
        end
      join
      if (data[21:16] != 0) begin
        if (verbose) $display("%0.3f us: attempt %0d found OCCUPANCY %h", $realtime / 1000.0, attempt, data);
        continue;
      end
      doomed.may_abort = 0;
      reset_at = ready_at + core_time(135);
      #(reset_at - 4000.0 - $realtime);
      bench_armed = 0;
      spi_write(REG_CTRL, ctrl_shadow | (32'h1 << CTRL_LINK_RST));
      $display("full: LINK_RST in the channels of event %0d, dropped with no descriptor free and %0d words stored (attempt %0d)",
               doomed.number, data[12:0], attempt + 1);
      flush_links();
      trig_count = 0;
      wait_armed();
      spi_read(REG_DROPPED, data);
      if (data == 0) fail("DROPPED reads 0 after an event was dropped");
      expect_flags(2, 2, 1, "after LINK_RST among dropped events");
      met = 1;
    end
    if (!met) fail("no OCCUPANCY read found every descriptor taken");
  endtask

  // link faults, each closing one slot, and matching by event number afterwards
  task automatic test_links();
    dcc_event ev;
    dcc_event late;
    int status [LINKS];
    int words [LINKS];
    logic [31:0] data;
    link_garbage[6] = 1;
    start_run(COEF_RANDOM);
    configure(700, 3072, 2048, 4);
    spi_read(REG_STATUS, data);
    if (data[15:8] !== 8'hBF) fail($sformatf("STATUS.ALIGNED reads %h, expected bf", data[15:8]));

    // normal events with link 6 unaligned
    for (int k = 0; k < 2; k++) begin
      all_status(status, words);
      status[6] = ST_UNALIGNED;
      issue_event(ev, status, words, traffic(50, 10, 30, 30));
      link_cycles(399);
    end

    // short packets
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[0] = ST_SHORT;
    words[0] = 25;
    status[1] = ST_SHORT;
    words[1] = 2;
    status[2] = ST_SHORT;
    words[2] = 3;
    status[3] = ST_SHORT;
    words[3] = 1;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    link_cycles(399);

    // link 1 never sends
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[1] = ST_LATE;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    link_cycles(799);

    // link 5 sends after its slot closed late, with no slot open
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[5] = ST_LATE;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    link_cycles(710);
    push_packet(5, ev, PACKET_WORDS, 0);
    link_discarded[5]++;
    link_cycles(420);

    // link 7 skips a packet, so the next one closes its slot as missing
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[7] = ST_MISSING;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    link_cycles(399);
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    link_cycles(399);

    // link 4 loses alignment while its slot is open
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[4] = ST_UNALIGNED;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    for (int w = 0; w < 4; w++) push_word(4, garbage_word(), 0);
    link_losses[4]++;
    link_cycles(399);

    // on every aligned link, three misses in a row keep the alignment and four lose it
    link_cycles(100);
    for (int l = 0; l < LINKS; l++) begin
      if (l == 6) continue;
      for (int w = 0; w < 3; w++) push_word(l, garbage_word(), 0);
      push_word(l, LINK_IDLE, 0);
    end
    link_cycles(100);
    for (int l = 0; l < LINKS; l++) begin
      if (l == 6) continue;
      for (int w = 0; w < 4; w++) push_word(l, garbage_word(), 0);
      link_losses[l]++;
    end
    link_cycles(200);

    // link 4 unaligned across a trigger, relocked at another nibble, then its packet is discarded
    link_cycles(200);
    link_garbage[4] = 1;
    link_cycles(100);
    link_losses[4]++;
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[4] = ST_UNALIGNED;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    link_cycles(60);
    link_garbage[4] = 0;
    link_slip[4] = 3;
    link_cycles(100);
    push_packet(4, ev, PACKET_WORDS, 0);
    link_discarded[4]++;
    link_cycles(400);
    spi_read(REG_STATUS, data);
    if (data[15:8] !== 8'hBF) fail($sformatf("STATUS.ALIGNED reads %h after relock, expected bf", data[15:8]));

    all_status(status, words);
    status[6] = ST_UNALIGNED;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    link_cycles(399);

    // link 3's packet arrives after its slot closed late, while the next slot is the oldest
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[3] = ST_LATE;
    issue_event(late, status, words, traffic(50, 10, 30, 30));
    link_cycles(399);
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[3] = ST_COMPLETE;
    pulse_trigger();
    ev = new_event(trig_count);
    trig_count++;
    fill_event(ev, status, words, traffic(50, 10, 30, 30), coef_shadow, random);
    ev.build(coef_shadow);
    ev.pending_links = 7;
    link_bad_slots[6]++;
    for (int l = 0; l < LINKS; l++) if (l != 3 && l != 6) push_packet(l, ev, PACKET_WORDS, 1);
    expected.push_back(ev);
    link_cycles(304);
    push_packet(3, late, PACKET_WORDS, 0);
    link_discarded[3]++;
    push_packet(3, ev, PACKET_WORDS, 1);
    link_cycles(800);

    // a disabled link keeps sending and is ignored
    link_cycles(200);
    write_ctrl(ctrl_shadow & ~32'h4);
    link_cycles(50);
    for (int k = 0; k < 2; k++) begin
      all_status(status, words);
      status[6] = ST_UNALIGNED;
      issue_event(ev, status, words, traffic(50, 10, 30, 30));
      push_packet(2, ev, PACKET_WORDS, 0);
      link_cycles(399);
    end
    link_cycles(100);
    write_ctrl(ctrl_shadow | 32'h4);
    link_cycles(100);

    // a packet with no slot open, and a newer packet with no further slot
    push_packet(0, ev, PACKET_WORDS, 0);
    link_discarded[0]++;
    link_cycles(400);
    all_status(status, words);
    status[6] = ST_UNALIGNED;
    status[1] = ST_MISSING;
    issue_event(ev, status, words, traffic(50, 10, 30, 30));
    ev.slots[1].data[0][23:12] = 12'(ev.number + 1);
    push_packet(1, ev, PACKET_WORDS, 0);
    link_discarded[1]++;
    link_cycles(399);

    for (int k = 0; k < 3; k++) begin
      all_status(status, words);
      status[6] = ST_UNALIGNED;
      issue_event(ev, status, words, traffic(50, 10, 30, 30));
      link_cycles(399);
    end

    // link 2's header word completes exactly LINK_TIMEOUT link cycles after the trigger, then one later
    for (int k = 0; k < 2; k++) begin
      longint header_load;
      link_cycles(400);

      // the driver's state is read at the rising edge, half a cycle away from its updates
      do @(posedge lnk_clk); while (links.words[2].size() != 0);
      header_load = link_load_cycle[2] + 8 * ((link_timeout_shadow + 40) / 8);
      frame_at_cycle = header_load + 7 - link_timeout_shadow - k;
      ev = new_event(trig_count);
      trig_count++;
      all_status(status, words);
      status[6] = ST_UNALIGNED;
      if (k == 1) status[2] = ST_LATE;
      fill_event(ev, status, words, traffic(50, 10, 30, 30), coef_shadow, random);
      ev.build(coef_shadow);
      ev.pending_links = -1000;
      if (k == 1) begin
        link_bad_slots[2]++;
        link_discarded[2]++;
      end
      link_bad_slots[6]++;
      expected.push_back(ev);
      do @(posedge lnk_clk); while (link_cycle <= frame_at_cycle);
      for (int l = 0; l < LINKS; l++) if (l != 2 && l != 6) push_packet(l, ev, PACKET_WORDS, 0);
      do @(posedge lnk_clk); while (link_cycle < header_load - 4);
      push_packet(2, ev, PACKET_WORDS, 0);
      link_cycles(400);
    end

    // link 6 aligns at last, and pairs of short events on every link fill their slots close together
    // while the link clock's phase steps by an eighth of a core period, ten steps in all
    link_garbage[6] = 0;
    link_cycles(200);
    for (int k = 0; k < 10; k++) begin
      link_phase_step = core_period / 8;
      for (int pair = 0; pair < 2; pair++) begin
        all_status(status, words);
        for (int l = 0; l < LINKS; l++) begin
          status[l] = ST_SHORT;
          words[l] = 4 + random.below(30);
        end
        issue_event(ev, status, words, traffic(50, 10, 30, 30));
      end
      link_cycles(700);
    end
    if (link_steps_taken != 10) fail($sformatf("%0d of 10 link clock phase steps taken", link_steps_taken));
    drain(1.0e6);
    timeout_in_traffic();
    drain(1.0e6);
    #20000;
    check_counters();
  endtask

  // LINK_TIMEOUT written beside triggers every 400 link cycles, while one link's headers complete
  // about SLOW_HEADER link cycles after their triggers, between the two values written
  localparam int SLOW_LINK = 5;
  localparam int SLOW_HEADER = 1000;
  localparam int SLOW_TRIGGERS = 12;
  localparam int SHORT_TIMEOUT = 300;

  task automatic timeout_in_traffic();
    longint frame_cycle [SLOW_TRIGGERS];
    int timeout [SLOW_TRIGGERS];
    dcc_event slow [SLOW_TRIGGERS];
    realtime bit39 [5];
    int written [5];
    realtime first_edge;
    longint first_cycle;
    real period;
    int late_slots;
    spi_write(REG_LINK_TIMEOUT, 2048);
    link_timeout_shadow = 2048;
    link_cycles(20);

    // rising lnk_clk edges are counted from this one; the trigger raised at falling edge c is
    // sampled by the rising edge that follows it
    @(posedge lnk_clk);
    first_edge = $realtime;
    first_cycle = link_cycle;
    period = 2.0 * link_half_period;
    foreach (frame_cycle[k]) frame_cycle[k] = first_cycle + 10 + 400 * k;
    timeout = '{2048, 2048, 2048, SHORT_TIMEOUT, SHORT_TIMEOUT, 2048, 2048, SHORT_TIMEOUT, SHORT_TIMEOUT,
                SHORT_TIMEOUT, 2048, 2048};

    // Trigger 2 is sampled on the second edge after bit 39 and keeps the old value, as triggers 0
    // and 1 do, whose slots are still open.
    bit39[0] = first_edge + (frame_cycle[2] - 2 - first_cycle) * period + period / 4;
    written[0] = SHORT_TIMEOUT;

    // written 150 link cycles after trigger 4, whose slot must still close at its old deadline
    bit39[1] = first_edge + (frame_cycle[4] + 150 - first_cycle) * period + period / 4;
    written[1] = 2048;

    // Trigger 7 is sampled on the fourth edge after the latest write cycle, six core cycles after
    // bit 39, and takes the new value. The slot of trigger 6 keeps the old one.
    bit39[2] = first_edge + (frame_cycle[7] - 3 - first_cycle) * period - period / 4 - core_time(6);
    written[2] = SHORT_TIMEOUT;

    // trigger 9 keeps 300 as trigger 2 kept 2048
    bit39[3] = first_edge + (frame_cycle[9] - 2 - first_cycle) * period + period / 4;
    written[3] = 2048;

    // the run's own value again, once the last trigger has taken 2048
    bit39[4] = first_edge + (frame_cycle[SLOW_TRIGGERS - 1] + 20 - first_cycle) * period;
    written[4] = 700;

    late_slots = 0;
    fork
      for (int k = 0; k < SLOW_TRIGGERS; k++) begin
        int status [LINKS];
        int words [LINKS];
        do @(posedge lnk_clk); while (link_cycle < frame_cycle[k] - 2);
        frame_at_cycle = frame_cycle[k];
        slow[k] = new_event(trig_count);
        trig_count++;
        all_status(status, words);
        if (timeout[k] < SLOW_HEADER) status[SLOW_LINK] = ST_LATE;
        fill_event(slow[k], status, words, traffic(50, 10, 30, 30), coef_shadow, random);
        slow[k].build(coef_shadow);
        slow[k].pending_links = status[SLOW_LINK] == ST_LATE ? -1000 : LINKS;
        expected.push_back(slow[k]);
        do @(posedge lnk_clk); while (link_cycle < frame_cycle[k]);
        for (int l = 0; l < LINKS; l++) if (l != SLOW_LINK) push_packet(l, slow[k], PACKET_WORDS, 1);
      end

      // the slow link's queue is empty by then, so the header completes 8 to 16 cycles later
      for (int k = 0; k < SLOW_TRIGGERS; k++) begin
        do @(posedge lnk_clk); while (link_cycle < frame_cycle[k] + SLOW_HEADER - 16);
        push_packet(SLOW_LINK, slow[k], PACKET_WORDS, timeout[k] > SLOW_HEADER);
        if (timeout[k] < SLOW_HEADER) begin
          link_bad_slots[SLOW_LINK]++;
          link_discarded[SLOW_LINK]++;
          late_slots++;
        end
      end

      foreach (bit39[j]) begin
        #(bit39[j] - 4000.0 - $realtime);
        if (spi_lock) fail("the SPI master is busy at a LINK_TIMEOUT write placed against a trigger");
        spi_write(REG_LINK_TIMEOUT, written[j]);
        link_timeout_shadow = written[j];
      end
    join
    $display("links: LINK_TIMEOUT written %0d times beside %0d triggers, %0d slots of link %0d late",
             $size(bit39), SLOW_TRIGGERS, late_slots, SLOW_LINK);
  endtask

  // common mode with links missing from their groups
  task automatic cm_event(int kinds [LINKS]);
    dcc_event ev;
    int status [LINKS];
    int words [LINKS];
    for (int l = 0; l < LINKS; l++) begin
      words[l] = PACKET_WORDS;
      if (!ctrl_shadow[l]) status[l] = ST_DISABLED;
      else if (kinds[l] == 0) status[l] = ST_COMPLETE;
      else if (kinds[l] == 1) status[l] = ST_LATE;
      else begin
        status[l] = ST_SHORT;
        words[l] = kinds[l] - 1;
      end
    end
    issue_event(ev, status, words, traffic(50, 40, 20, 40));
    link_cycles(399);
  endtask

  task automatic change_link_enable(logic [31:0] value, int kinds [LINKS]);
    fork
      spi_write(REG_CTRL, value);
      begin
        #4000;
        link_cycles(9);
        ctrl_shadow = value & CTRL_RESET;
        cm_event(kinds);
      end
    join
  endtask

  task automatic test_cm_missing();
    int kinds [LINKS];
    start_run(COEF_STEP);
    configure(300, 3072, 2048, 4);

    // groups of four: one, three, none and all links valid
    kinds = '{0, 3, 1, 2, 0, 0, 1, 3};
    cm_event(kinds);
    kinds = '{0, 0, 0, 1, 0, 0, 0, 0};
    cm_event(kinds);
    kinds = '{3, 1, 2, 1, 1, 0, 21, 4};
    cm_event(kinds);
    kinds = '{0, 0, 0, 0, 0, 0, 0, 0};
    cm_event(kinds);

    // a disabled link in a group, with LINK_EN taken within 8 link cycles of the write
    kinds = '{3, 0, 1, 0, 0, 0, 0, 0};
    change_link_enable(ctrl_shadow & ~32'h20, kinds);
    kinds = '{0, 0, 0, 0, 1, 0, 0, 2};
    cm_event(kinds);

    // groups of two
    write_ctrl(ctrl_shadow & ~32'h100);
    link_cycles(50);
    kinds = '{0, 0, 1, 0, 0, 0, 3, 1};
    cm_event(kinds);
    kinds = '{4, 1, 0, 0, 1, 1, 0, 0};
    change_link_enable(ctrl_shadow | 32'h20, kinds);
    for (int k = 0; k < 6; k++) begin
      foreach (kinds[l]) kinds[l] = random.chance(60) ? 0 : (random.chance(40) ? 1 : random.range(2, 30));
      cm_event(kinds);
    end
    // each link in turn short of its second common-mode word beside complete partners, so that an
    // idle word taken as packet data would move its group's common mode
    for (int l = 0; l < LINKS; l++) begin
      foreach (kinds[m]) kinds[m] = 0;
      kinds[l] = 3;
      cm_event(kinds);
    end
    write_ctrl(ctrl_shadow | 32'h100);
    link_cycles(50);
    for (int k = 0; k < 6; k++) begin
      foreach (kinds[l]) kinds[l] = random.chance(60) ? 0 : (random.chance(40) ? 1 : random.range(2, 30));
      cm_event(kinds);
    end
    drain(1.0e6);
    #10000;
    check_counters();

    // self-test diagnostics, then events with the coefficients restored
    mbist_diagnostics();
    for (int k = 0; k < 3; k++) begin
      foreach (kinds[l]) kinds[l] = random.chance(60) ? 0 : (random.chance(40) ? 1 : random.range(2, 30));
      cm_event(kinds);
    end
    drain(1.0e6);
    check_counters();
  endtask

  // A frame opened while rst_n is low, with rst_n released after rising spi_sclk edge `release_edge`
  // of it (before its first edge for -1), at a time in that cycle drawn from the seed, and low for
  // at least 1 us. The link clock runs while rst_n is low and is held from the release until the
  // last of the `reads` reads that follow is under way. The master's checks of spi_miso skip this
  // frame alone.
  task automatic frame_in_rst_n(logic [127:0] bits, int count, int release_edge, int reads);
    logic [127:0] bits_in;
    realtime release_at;
    rst_n = 0;
    bench_armed = 0;
    release_at = 100.0 * (release_edge + 1) + 5 + random.below(90);
    #(release_at < 1000.0 ? 1000.0 - release_at : 5.0);
    spi_ignored = 1;
    fork
      spi_frame(bits, count, bits_in, 0);
      begin
        #(release_at);
        rst_n = 1;
        hold_link_until($realtime - release_at + 100.0 * count + 5000.0 * reads);
      end
    join
    spi_ignored = 0;
  endtask

  // Nothing of a frame opened while rst_n is low may be taken, wherever rst_n rises in it, and the
  // next frame is served. Only the registers that such a frame could write are read after it.
  task automatic frames_from_rst_n();
    realtime start;
    start = $realtime;
    for (int edge_number = -1; edge_number < 48; edge_number++) begin
      string name;
      name = $sformatf("after a STATUS read opened under rst_n, released after edge %0d", edge_number);
      frame_in_rst_n({80'b0, 1'b1, REG_STATUS, 40'b0}, 48, edge_number, edge_number < 2 ? 2 : 1);
      expect_register(REG_TRUNC_ON, 3072, {"TRUNC_ON ", name});
      if (edge_number < 2) expect_register(REG_COEF_ADDR, 0, {"COEF_ADDR ", name});
    end
    for (int edge_number = -1; edge_number < 40; edge_number++) begin
      string name;
      name = $sformatf("opened under rst_n, released after edge %0d", edge_number);
      case ((edge_number + 1) % 3)
        0: begin
          frame_in_rst_n({88'b0, 1'b0, REG_TRUNC_ON, 32'h00000555}, 40, edge_number, 1);
          expect_register(REG_TRUNC_ON, 3072, {"TRUNC_ON after its write ", name});
        end
        1: begin
          frame_in_rst_n({88'b0, 1'b0, REG_CTRL, 32'h000000AA}, 40, edge_number, 1);
          expect_register(REG_CTRL, CTRL_RESET, {"CTRL after its write ", name});
        end
        default: begin
          frame_in_rst_n({88'b0, 1'b0, REG_COEF_DATA, 32'h5A5A0F0F}, 40, edge_number, 1);
          expect_register(REG_COEF_ADDR, 0, {"COEF_ADDR after a COEF_DATA write ", name});
        end
      endcase
    end

    // frames opened in the first spi_sclk cycle after rst_n rises are served
    rst_n = 0;
    #1000;
    rst_n = 1;
    #5;
    spi_write(REG_TRUNC_OFF, 1234);
    expect_register(REG_TRUNC_OFF, 1234, "TRUNC_OFF written in the first frame after rst_n");
    rst_n = 0;
    #1000;
    rst_n = 1;
    #5;
    expect_register(REG_ID, CHIP_ID, "ID in the first frame after rst_n");
    $display("spi: 89 frames opened under rst_n and 2 right after it, %0.1f us", ($realtime - start) / 1000.0);
  endtask

  // register access, frame rules and coefficient access beside traffic
  task automatic test_spi();
    logic [31:0] data;
    logic [127:0] bits_in;
    logic [31:0] value;
    dcc_event ev;
    int address;
    int cut_lengths [7];
    cut_lengths = '{1, 2, 8, 9, 20, 38, 39};
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    spi_cs_n = 1;
    spi_sclk = 0;
    spi_mosi = 0;
    lnk_frame = 0;
    lnk_d = 0;
    link_errors_exact = 1;
    reset_model();

    // frames while rst_n is low are ignored
    #300;
    spi_write(REG_LINK_TIMEOUT, 32'h1234);
    #700;
    rst_n = 1;
    #100;

    // reset values
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_CTRL, CTRL_RESET, "CTRL");
    expect_register(REG_LINK_TIMEOUT, 2048, "LINK_TIMEOUT");
    expect_register(REG_TRUNC_ON, 3072, "TRUNC_ON");
    expect_register(REG_TRUNC_OFF, 2048, "TRUNC_OFF");
    spi_read(REG_OCCUPANCY, data);
    desc_entries = int'(data[21:16]);
    expect_register(REG_DESC_MIN, (3 * desc_entries) / 4, "DESC_MIN");
    expect_register(REG_COEF_ADDR, 0, "COEF_ADDR");
    for (int a = REG_EVENTS; a <= REG_TRIG_REFUSED; a++) expect_register(a, 0, $sformatf("register %h", a));
    expect_register(REG_CYCLES_MAX, 0, "CYCLES_MAX");
    for (int l = 0; l < LINKS; l++) expect_register(REG_LINK_ERRORS + l, 0, "LINK_ERRORS");
    expect_register(REG_MBIST_CTRL, MBIST_CTRL_RESET, "MBIST_CTRL");
    expect_register(REG_MBIST_RANGE, MBIST_RANGE_RESET, "MBIST_RANGE");
    expect_register(REG_MBIST_DIAG, 0, "MBIST_DIAG");
    expect_register(REG_MBIST_STATUS, 0, "MBIST_STATUS");
    expect_register(REG_MBIST_CYCLES, 0, "MBIST_CYCLES");
    expect_register(7'h1D, 0, "unused 0x1d");
    expect_register(7'h7F, 0, "unused 0x7f");
    spi_read(REG_STATUS, data);
    if (data[15:8] !== 8'hFF || data[STATUS_RESET_BUSY] || data[STATUS_COEF_BUSY] || data[STATUS_TRUNCATING] ||
        data[31:16] !== 0 || data[7:4] !== 0)
      fail($sformatf("STATUS reads %h after reset", data));
    if (!data[STATUS_ARMED]) fail("STATUS.ARMED low after reset");
    bench_armed = 1;
    spi_read(REG_OCCUPANCY, data);
    desc_entries = int'(data[21:16]);
    if (data !== {10'b0, 6'(desc_entries), 16'b0} || desc_entries < 16 || desc_entries > 48)
      fail($sformatf("OCCUPANCY reads %h after reset", data));
    spi_write(REG_STATUS, 32'hFFFFFFFF);
    expect_flags(0, 0, 0, "after a write of all ones to STATUS");

    // field widths
    spi_write(REG_LINK_TIMEOUT, 32'hFFFFFFFF);
    expect_register(REG_LINK_TIMEOUT, 32'h0000FFFF, "LINK_TIMEOUT width");
    spi_write(REG_TRUNC_ON, 32'hFFFFFFFF);
    expect_register(REG_TRUNC_ON, 32'h00001FFF, "TRUNC_ON width");
    spi_write(REG_TRUNC_OFF, 32'hFFFFFFFF);
    expect_register(REG_TRUNC_OFF, 32'h00001FFF, "TRUNC_OFF width");
    spi_write(REG_DESC_MIN, 32'hFFFFFFFF);
    expect_register(REG_DESC_MIN, 32'h0000003F, "DESC_MIN width");
    // fewer free descriptors than DESC_MIN set truncation without any event
    expect_flags(1, 1, 0, "with DESC_MIN at 63 above the free descriptors and no event since rst_n");
    spi_write(REG_COEF_ADDR, 32'hFFFFFFFF);
    expect_register(REG_COEF_ADDR, 32'h000001FF, "COEF_ADDR width");
    spi_write(REG_CTRL, 32'hFFFCFEAA);
    expect_register(REG_CTRL, 32'h000000AA, "CTRL width");
    spi_write(REG_CTRL, 32'h00000155);
    expect_register(REG_CTRL, 32'h00000155, "CTRL");
    write_ctrl(CTRL_RESET);
    spi_write(REG_MBIST_CTRL, 32'hFFFEFEAA);
    expect_register(REG_MBIST_CTRL, 32'h000000AA, "MBIST_CTRL width");
    spi_write(REG_MBIST_CTRL, 32'h00000155);
    expect_register(REG_MBIST_CTRL, 32'h00000155, "MBIST_CTRL");
    spi_write(REG_MBIST_RANGE, 32'hFFFFFFFF);
    expect_register(REG_MBIST_RANGE, 32'h03FF03FF, "MBIST_RANGE width");
    spi_write(REG_MBIST_RANGE, 32'hFC00FC00);
    expect_register(REG_MBIST_RANGE, 0, "MBIST_RANGE unused bits");
    spi_write(REG_MBIST_DIAG, 32'hFFFFFFFF);
    expect_register(REG_MBIST_DIAG, MBIST_DIAG_MASK, "MBIST_DIAG width");
    spi_write(REG_MBIST_DIAG, ~MBIST_DIAG_MASK);
    expect_register(REG_MBIST_DIAG, 0, "MBIST_DIAG unused bits");
    expect_register(REG_MBIST_STATUS, 0, "MBIST_STATUS after the self-test register writes");
    spi_write(REG_MBIST_CTRL, MBIST_CTRL_RESET);
    spi_write(REG_MBIST_RANGE, MBIST_RANGE_RESET);
    configure(2048, 3072, 2048, 4);

    // read-only and unused addresses
    spi_write(REG_ID, 32'h12345678);
    spi_write(REG_STATUS, 32'hFFFFFFFF);
    for (int a = REG_EVENTS; a <= REG_CYCLES_MAX; a++) spi_write(a, 32'hFFFFFFFF);
    spi_write(REG_LINK_ERRORS + 3, 32'h00FFFFFF);
    spi_write(REG_MBIST_STATUS, 32'hFFFFFFFF);
    spi_write(REG_MBIST_CYCLES, 32'hFFFFFFFF);
    spi_write(7'h20, 32'hFFFFFFFF);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    for (int a = REG_EVENTS; a <= REG_TRIG_REFUSED; a++) expect_register(a, 0, $sformatf("register %h after a write", a));
    expect_register(REG_CYCLES_MAX, 0, "CYCLES_MAX after a write");
    expect_register(REG_OCCUPANCY, {10'b0, 6'(desc_entries), 16'b0}, "OCCUPANCY after a write");
    expect_register(REG_LINK_ERRORS + 3, 0, "LINK_ERRORS after a write");
    expect_register(REG_MBIST_STATUS, 0, "MBIST_STATUS after a write");
    expect_register(REG_MBIST_CYCLES, 0, "MBIST_CYCLES after a write");
    expect_register(7'h20, 0, "unused 0x20 after a write");

    // frames cut before bit 39 write nothing, and bits after it are ignored
    spi_write(REG_LINK_TIMEOUT, 1500);
    foreach (cut_lengths[i]) begin
      int cut;
      cut = cut_lengths[i];
      spi_frame({88'b0, 1'b0, REG_LINK_TIMEOUT, 32'd999} >> (40 - cut), cut, bits_in, 0);
      expect_register(REG_LINK_TIMEOUT, 1500, $sformatf("LINK_TIMEOUT after a frame cut at %0d bits", cut));
    end
    spi_frame({80'b0, 1'b0, REG_LINK_TIMEOUT, 32'd1700, 8'hFF}, 48, bits_in, 0);
    expect_register(REG_LINK_TIMEOUT, 1700, "LINK_TIMEOUT after a 48-bit write");
    spi_frame({48'b0, 1'b0, REG_LINK_TIMEOUT, 32'd1800, 1'b0, REG_TRUNC_OFF, 32'd77}, 80, bits_in, 0);
    expect_register(REG_LINK_TIMEOUT, 1800, "LINK_TIMEOUT after an 80-bit write");
    expect_register(REG_TRUNC_OFF, 2048, "TRUNC_OFF after the tail of an 80-bit write");
    spi_frame({88'b0, 1'b1, REG_ID, 32'b0} >> 20, 20, bits_in, 1);
    spi_frame({64'b0, 1'b1, REG_ID, 56'b0}, 64, bits_in, 1);
    if (bits_in[47:16] !== CHIP_ID) fail($sformatf("a 64-bit read of ID gives %h", bits_in[47:16]));
    configure(2048, 3072, 2048, 4);

    // a full self-test pass, then the coefficients loaded again
    mbist_full_pass();

    // coefficients: load, fetch, wrap of COEF_ADDR
    hold_links_for_load();
    load_coefficients(COEF_RANDOM);
    expect_register(REG_COEF_ADDR, COEF_WORDS, "COEF_ADDR after the load");
    check_coefficient(0);
    expect_register(REG_COEF_ADDR, 0, "COEF_ADDR after a fetch");
    check_coefficient(COEF_WORDS - 1);
    for (int k = 0; k < 6; k++) check_coefficient(random.below(COEF_WORDS));
    spi_write(REG_COEF_ADDR, 511);
    spi_write(REG_COEF_DATA, 32'h5A5A0F0F);
    expect_register(REG_COEF_ADDR, 0, "COEF_ADDR after wrapping");
    spi_write(REG_COEF_ADDR, 511);
    spi_write(REG_COEF_CMD, 1);
    expect_register(REG_COEF_DATA, 32'h5A5A0F0F, "coefficient 511");
    link_cycles(100);

    // a full event after the self-test and the reload
    plain_event(ev, traffic(100, 0, 100, 100, 1));
    wait_seen(100000.0);

    // access beside traffic
    poll_running = 1;
    fork
      begin
        for (int k = 0; k < 12; k++) begin
          plain_event(ev, traffic(50, 10, 30, 30));
          link_cycles(399);
        end
        poll_running = 0;
      end
      begin
        while (poll_running) begin
          address = random.below(COEF_WORDS);
          check_coefficient(address);
          spi_write(REG_COEF_ADDR, address);
          spi_write(REG_COEF_DATA, coef_shadow[address]);
          spi_read(REG_OCCUPANCY, data);
          if (data[12:0] > BUFFER_WORDS) fail($sformatf("OCCUPANCY reads %h", data));
        end
      end
    join

    // a coefficient write while the pipeline reads channels waits
    plain_event(ev, traffic(50, 10, 30, 30));
    wait_ready(ev);
    #500;
    address = random.below(COEF_WORDS);
    spi_write(REG_COEF_ADDR, address);
    drain(1.0e6);
    plain_event(ev, traffic(50, 10, 30, 30));
    #(link_time(queue_cycles() + 1) + core_time(60) - 4000.0);
    spi_write(REG_COEF_DATA, coef_shadow[address]);
    spi_read(REG_STATUS, data);
    if (!data[STATUS_COEF_BUSY]) fail("STATUS.COEF_BUSY low for a write while the pipeline reads channels");
    spi_read(REG_STATUS, data);
    if (data[STATUS_COEF_BUSY]) fail("STATUS.COEF_BUSY still high 8 us after a write");
    drain(1.0e6);

    mbist_fetch();

    // new coefficients between events
    for (int k = 0; k < 8; k++) begin
      address = CHANNELS * 3 + random.below(CHANNELS);
      value = make_coefficient(COEF_RANDOM);
      spi_write(REG_COEF_ADDR, address);
      spi_write(REG_COEF_DATA, value);
      coef_shadow[address] = value;
    end
    for (int k = 0; k < 3; k++) begin
      plain_event(ev, traffic(50, 20, 30, 30));
      link_cycles(399);
    end
    drain(1.0e6);
    #5000;
    check_counters();

    // frames across rst_n, then every register that a write can change
    frames_from_rst_n();
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after the frames across rst_n");
    expect_register(REG_LINK_TIMEOUT, 2048, "LINK_TIMEOUT after the frames across rst_n");
    expect_register(REG_TRUNC_ON, 3072, "TRUNC_ON after the frames across rst_n");
    expect_register(REG_TRUNC_OFF, 2048, "TRUNC_OFF after the frames across rst_n");
    expect_register(REG_DESC_MIN, (3 * desc_entries) / 4, "DESC_MIN after the frames across rst_n");
    expect_register(REG_COEF_ADDR, 0, "COEF_ADDR after the frames across rst_n");
    expect_register(REG_MBIST_CTRL, MBIST_CTRL_RESET, "MBIST_CTRL after the frames across rst_n");
    expect_register(REG_MBIST_RANGE, MBIST_RANGE_RESET, "MBIST_RANGE after the frames across rst_n");
    expect_register(REG_MBIST_DIAG, 0, "MBIST_DIAG after the frames across rst_n");
    expect_register(REG_MBIST_STATUS, 0, "MBIST_STATUS after the frames across rst_n");
  endtask

  // An event with DESC_MIN above the descriptor count sets truncation, and the next one, with DESC_MIN back,
  // ends it. Either may be truncated.
  task automatic truncate_once(string name);
    dcc_event ev;
    int desc_min;
    desc_min = desc_min_shadow;
    spi_write(REG_DESC_MIN, 63);
    plain_event(ev, traffic(20, 5, 30, 30));
    ev.may_truncate = 1;
    link_cycles(399);
    spi_write(REG_DESC_MIN, desc_min);
    plain_event(ev, traffic(20, 5, 30, 30));
    ev.may_truncate = 1;
    wait_seen(100000.0);
    expect_flags(0, 1, 2, name);
  endtask

  // resets alone in mid-traffic, with an access right after each
  task automatic reset_probes(int first_offset, int second_offset);
    bit counted;
    link_cycles(first_offset);
    probe_trigger(link_timeout_shadow + 700, counted);
    $display("probe %0d link cycles after the reset: %s", first_offset, counted ? "counted" : "ignored");
    link_cycles(second_offset);
    probe_trigger(link_timeout_shadow + 700, counted);
    $display("probe %0d link cycles after the reset: %s", second_offset, counted ? "counted" : "ignored");
  endtask

  // Triggers of a flood that find a free slot leave as events without packets. Their number is free
  // because slots come free while the flood lasts, so a last trigger shows where the count stands.
  task automatic open_flood(int span);
    wild_low = 0;
    wild_high = span;
    wild_seen = 0;
  endtask

  task automatic close_flood();
    logic [31:0] data;

    // the flood's slots must have drained, or the last trigger is refused too
    link_cycles(link_timeout_shadow + 2000);
    pulse_trigger();
    link_cycles(link_timeout_shadow + 800);
    if (wild_seen < 7 || wild_first != 0)
      fail($sformatf("%0d events without packets after a flood, the first numbered %0d", wild_seen, wild_first));
    trig_count = wild_low;
    wild_high = 0;
    for (int l = 0; l < LINKS; l++) if (ctrl_shadow[l]) link_bad_slots[l] += wild_seen;
    spi_read(REG_TRIG_REFUSED, data);
    if (int'(data) < refused_count) fail($sformatf("TRIG_REFUSED went back to %0d", data));
    refused_count = int'(data);
  endtask

  task automatic flood_after_rst_n(int cycles_high);
    int first_armed;
    rst_n = 0;
    bench_armed = 0;
    #1000;
    expected.delete();
    reset_model();
    open_flood(cycles_high + 8);
    @(negedge lnk_clk);
    rst_n = 1;
    lnk_frame = 1;
    link_cycles(cycles_high);
    lnk_frame = 0;
    bench_armed = 1;
    close_flood();
    first_armed = cycles_high - (trig_count - 1) + 1;
    $display("link side armed in link cycle %0d after rst_n rose", first_armed);
    if (first_armed < 2 || first_armed > 64)
      fail($sformatf("link side armed in link cycle %0d after rst_n rose, expected 2 to 64", first_armed));
  endtask

  // a register reset with lnk_frame high from 8 link cycles before the write until RESET_BUSY falls
  task automatic flooded_register_reset(int bit_number);
    logic [31:0] data;
    logic [31:0] refused_before;
    int polls;
    int high_cycles;
    int edges_before;
    int flood_edges;
    int disarmed;
    int min_disarmed;
    realtime start;
    spi_read(REG_TRIG_REFUSED, refused_before);
    start = $realtime;
    edges_before = frame_edges;
    open_flood(4000);
    fork
      spi_write(REG_CTRL, ctrl_shadow | (32'h1 << bit_number));
      begin
        #(4000.0 - 8 * 2.0 * link_half_period);
        @(negedge lnk_clk);
        lnk_frame = 1;
      end
    join
    bench_armed = 0;
    high_cycles = 0;
    polls = 0;
    fork
      begin
        do begin
          spi_read(REG_STATUS, data);
          polls++;
        end while (data[STATUS_RESET_BUSY] && polls < 10);
      end
      while (polls == 0 || data[STATUS_RESET_BUSY]) begin
        @(negedge lnk_clk);
        high_cycles++;
      end
    join
    lnk_frame = 0;
    flood_edges = frame_edges - edges_before;
    if (data[STATUS_RESET_BUSY]) fail("RESET_BUSY stays high after a register reset");
    if (!data[STATUS_ARMED]) fail("link side not armed when RESET_BUSY fell");
    bench_armed = 1;
    close_flood();

    // The link side is disarmed before the link domain is reset and arms only after its release,
    // at least 16 link cycles later. Every flood cycle while armed is a trigger, accepted (at most
    // six before the write, the flood's events after it) or refused.
    // Around the 16-cycle hold lie four synchronized steps, each at least one cycle of its
    // receiving clock: the core sees the disarm, the link domain leaves reset, the core sees it,
    // and the link side sees the core ready. That is 18 link and 2 core cycles, over 19 link cycles
    // at both core periods.
    min_disarmed = int'($floor(18.0 + 2.0 * core_period / LINK_PERIOD));
    disarmed = flood_edges - int'(refused_count - refused_before) - 6 - (wild_seen - 1);
    $display("register reset: link side disarmed for at least %0d of %0d flood cycles", disarmed, flood_edges);
    if (disarmed < min_disarmed)
      fail($sformatf("link side disarmed for at most %0d link cycles in a register reset, expected %0d or more",
                     disarmed, min_disarmed));
  endtask

  task automatic test_resets();
    dcc_event ev;
    dcc_event doomed;
    logic [31:0] data;
    logic [127:0] bits_in;
    bit counted;
    int cuts_before;
    start_run(COEF_RANDOM);
    link_errors_exact = 0;
    check_cycles = 0;
    truncate_once("before rst_n");

    // rst_n in mid-traffic, with every configuration register away from its reset value
    configure(400, 3000, 1000, 5);
    write_ctrl(CTRL_RESET & ~32'h100);
    spi_write(REG_COEF_ADDR, 77);
    run_traffic(4, 401, traffic(60, 5, 30, 30));
    plain_event(ev, traffic(60, 5, 30, 30));
    wait_ready(ev);
    #(core_time(150));
    cut_allowed = 1;
    expect_reset_losses();
    flush_links();
    @(posedge clk_core);
    #1;
    rst_n = 0;
    bench_armed = 0;
    #1500;
    expected.delete();
    reset_model();
    @(negedge lnk_clk);
    rst_n = 1;
    lnk_frame = 1;
    @(negedge lnk_clk);
    lnk_frame = 0;
    spi_read(REG_ID, data);
    if (data !== CHIP_ID) fail($sformatf("ID reads %h in the first frame after rst_n", data));
    expect_flags(0, 0, 0, "after rst_n in mid-traffic");
    cut_allowed = 0;
    expect_register(REG_CTRL, CTRL_RESET, "CTRL after rst_n");
    expect_register(REG_LINK_TIMEOUT, 2048, "LINK_TIMEOUT after rst_n");
    expect_register(REG_TRUNC_ON, 3072, "TRUNC_ON after rst_n");
    expect_register(REG_TRUNC_OFF, 2048, "TRUNC_OFF after rst_n");
    expect_register(REG_DESC_MIN, (3 * desc_entries) / 4, "DESC_MIN after rst_n");
    expect_register(REG_COEF_ADDR, 0, "COEF_ADDR after rst_n");
    expect_register(REG_EVENTS, 0, "EVENTS after rst_n");
    bench_armed = 1;
    configure(400, 3072, 2048, 4);
    run_traffic(3, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();

    // triggers in every link cycle from the first one after rst_n rises
    flood_after_rst_n(80);
    configure(400, 3072, 2048, 4);
    drain(1.0e6);
    check_counters();
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);

    // LINK_RST while the first of six staged events is in the pipeline, with two full events stored
    truncate_once("before LINK_RST");
    run_traffic(3, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    run_traffic(2, 401, traffic(100, 0, 100, 100, 1));
    link_cycles(250);
    for (int k = 0; k < 6; k++) begin
      int status [LINKS];
      int words [LINKS];
      dcc_event staged;
      @(negedge lnk_clk);
      lnk_frame = 1;
      staged = new_event(trig_count);
      trig_count++;
      all_status(status, words);
      fill_event(staged, status, words, traffic(60, 5, 30, 30), coef_shadow, random);
      for (int l = 0; l < LINKS; l++) push_packet(l, staged, PACKET_WORDS, 0);
      if (k == 0) doomed = staged;
    end
    @(negedge lnk_clk);
    lnk_frame = 0;
    doomed.build(coef_shadow);
    doomed.must_abort = 1;
    expected.push_back(doomed);
    #(link_time(PACKET_WORDS * 8 + 10) + core_time(160) - 4000.0);
    bench_armed = 0;
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << CTRL_LINK_RST));
    flush_links();
    spi_read(REG_ID, data);
    if (data !== CHIP_ID) fail($sformatf("ID reads %h during LINK_RST", data));
    trig_count = 0;
    bench_armed = 1;
    reset_probes(0, 10);
    expect_register(REG_LINK_TIMEOUT, 400, "LINK_TIMEOUT after LINK_RST");
    expect_register(REG_CTRL, ctrl_shadow, "CTRL after LINK_RST");
    expect_flags(0, 1, 0, "after LINK_RST");
    run_traffic(3, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();
    if (aborted_count != 1) fail($sformatf("%0d aborted events seen, expected 1", aborted_count));

    // a trigger left with a packet on link 1 only, then LINK_RST with triggers around the write
    configure(3000, 3072, 2048, 4);
    begin
      int status [LINKS];
      int words [LINKS];
      dcc_event standing;
      pulse_trigger();
      standing = new_event(trig_count);
      trig_count++;
      all_status(status, words);
      fill_event(standing, status, words, traffic(60, 5, 30, 30), coef_shadow, random);
      push_packet(1, standing, PACKET_WORDS, 0);
      link_cycles(PACKET_WORDS * 8 + 20);
    end
    flooded_register_reset(CTRL_LINK_RST);
    drain(1.0e6);
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();

    // CORE_RST while the output sends
    run_traffic(4, 401, traffic(100, 0, 100, 100, 1));
    link_cycles(600);
    cut_allowed = 1;
    expect_reset_losses();
    bench_armed = 0;
    wait_header();
    cuts_before = cuts;
    #(header_time + output_time(88) - 4000.0 - $realtime);
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << CTRL_CORE_RST));
    spi_read(REG_STATUS, data);
    spi_read(REG_STATUS, data);
    if (data[STATUS_RESET_BUSY]) fail("RESET_BUSY stays high after CORE_RST");
    if (cuts == cuts_before) fail("CORE_RST 88 words into a full event did not cut it");
    while (expected.size() > 0) begin
      if (expected[0].may_abort) begin
        stored_high++;
        truncated_high++;
      end
      void'(expected.pop_front());
    end
    cut_allowed = 0;
    if (out_frame !== 1'b0) fail("out_frame high after CORE_RST");
    trig_count = 0;
    bench_armed = 1;
    reset_probes(0, 20);
    expect_register(REG_TRUNC_ON, 3072, "TRUNC_ON after CORE_RST");
    expect_flags(0, 1, 0, "after CORE_RST");
    run_traffic(3, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    flooded_register_reset(CTRL_CORE_RST);
    drain(1.0e6);
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();

    // self-test runs beside traffic and other resets
    mbist_in_traffic();
    mbist_with_reset(CTRL_LINK_RST);
    mbist_with_reset(CTRL_CORE_RST);
    mbist_after_done();
    drain(1.0e6);
    check_counters();
    mbist_rst_n();
  endtask

  // minimum rst_n, alone and with a register reset, stepped across the clock crossings
  task automatic reset_step(int kind, realtime target, realtime rst_n_delay = 200.0);
    realtime frame_start;
    logic [127:0] bits_in;
    if (kind == 1 || kind == 2) begin
      frame_start = target - 4000.0;
      if (frame_start > $realtime) #(frame_start - $realtime);
      fork
        spi_write(REG_CTRL, ctrl_shadow | (32'h1 << (kind == 1 ? CTRL_LINK_RST : CTRL_CORE_RST)) |
                            (kind == 2 ? 32'h1 << CTRL_LINK_RST : 0));
        begin
          #(target - $realtime + rst_n_delay);
          if (kind == 2) apply_rst_n(1000.0);
        end
      join
    end else begin
      if (target > $realtime) #(target - $realtime);
      apply_rst_n(1000.0);
    end
  endtask

  task automatic after_step(int kind, bit purge = 0);
    logic [31:0] data;
    int polls;
    if (kind == 1) begin
      polls = 0;
      do begin
        spi_read(REG_STATUS, data);
        polls++;
      end while (data[STATUS_RESET_BUSY] && polls < 10);
      if (purge)
        while (expected.size() > 0) begin
          stored_high++;
          truncated_high++;
          void'(expected.pop_front());
        end
      trig_count = 0;
      link_cycles(80);
      bench_armed = 1;
    end else begin
      expected.delete();
      reset_model();
      wait_armed();
      if (status_last[STATUS_TRUNC_SEEN] !== 1'b0 || status_last[STATUS_DROP_SEEN] !== 1'b0)
        fail($sformatf("STATUS %h: a data-loss flag set in the first read after rst_n", status_last));
      expect_register(REG_LINK_TIMEOUT, 2048, "LINK_TIMEOUT after rst_n");
    end
    cut_allowed = 0;
    run_traffic(1, 401, traffic(20, 5, 30, 30));
    drain(1.0e6);
    if (kind != 1) check_counters();
  endtask

  task automatic test_reset_min();
    dcc_event ev;
    realtime edge_time;
    int kind;
    logic [127:0] bits_in;
    start_run(COEF_RANDOM);
    link_errors_exact = 0;
    check_cycles = 0;
    quiet_time = 3000.0;

    // across the link-to-core slot handoff
    truncate_once("before the handoff steps");
    for (int i = 0; i < 12; i++) begin
      kind = i % 2;
      plain_event(ev, traffic(20, 5, 30, 30));
      edge_time = $realtime + (queue_cycles() + 0.5) * 2.0 * link_half_period;
      cut_allowed = 1;
      expect_reset_losses();
      bench_armed = 0;
      reset_step(kind, edge_time + (i - 3) * core_period);
      flush_links();
      after_step(kind);
    end

    // across the SPI-to-core request
    for (int j = 0; j < 8; j++) begin
      realtime start;
      link_cycles(40);
      start = $realtime;
      cut_allowed = 1;
      expect_reset_losses();
      fork
        spi_frame({88'b0, 1'b0, REG_TRUNC_OFF, 32'(1000 + j)}, 40, bits_in, 0);
        begin
          #(4000.0 + (j - 3) * core_period);
          apply_rst_n(1000.0);
        end
      join
      after_step(0);
      expect_register(REG_TRUNC_OFF, 2048, "TRUNC_OFF after rst_n");
    end

    // rst_n in each step of the register reset sequence
    truncate_once("before the register reset steps");
    for (int m = 0; m < 8; m++) begin
      plain_event(ev, traffic(20, 5, 30, 30));
      link_cycles(40);
      cut_allowed = 1;
      expect_reset_losses();
      bench_armed = 0;
      reset_step(2, $realtime + 4000.0, (1 + 5 * m) * core_period);
      flush_links();
      after_step(2);
    end

    // LINK_RST across the return of a freed slot to the link side, with a short event queued behind
    for (int n = 0; n < 8; n++) begin
      int status [LINKS];
      int words [LINKS];
      plain_event(ev, traffic(20, 5, 30, 30));
      edge_time = $realtime + (queue_cycles() + 0.5) * 2.0 * link_half_period;
      all_status(status, words);
      foreach (status[l]) begin
        status[l] = ST_SHORT;
        words[l] = 3;
      end
      issue_event(ev, status, words, traffic(20, 5, 30, 30));
      cut_allowed = 1;
      expect_reset_losses();
      bench_armed = 0;
      reset_step(1, edge_time + (300 + 4 * n) * core_period);
      flush_links();
      after_step(1);
    end

    // both register resets in one write
    truncate_once("before both register resets");
    run_traffic(2, 401, traffic(20, 5, 30, 30));
    wait (receiving === 1'b1);
    cut_allowed = 1;
    expect_reset_losses();
    bench_armed = 0;
    spi_write(REG_CTRL, ctrl_shadow | (32'h3 << CTRL_LINK_RST));
    after_step(1, 1);
    expect_flags(0, 1, 0, "after both register resets in one write");
    check_counters();

    // self-test starts across the end of LINK_RST and CORE_RST, in turn, and of rst_n
    begin
      mbist_diag_t diag;
      logic [8:0] select;
      int first;
      int last;
      spare_coefficients(diag, select, first, last);
      mbist_setup(select, diag.address, diag.address, diag);
    end
    for (int k = 0; k < MBIST_REGISTER_STEPS; k++)
      mbist_after_register_reset(k % 2 == 0 ? CTRL_LINK_RST : CTRL_CORE_RST, 3 * k - 6);
    run_traffic(1, 401, traffic(20, 5, 30, 30));
    drain(1.0e6);
    for (int k = 0; k < MBIST_RST_N_STEPS; k++) mbist_after_rst_n(5 * k - 8);
    apply_rst_n(1000.0);
    after_step(0);
    expect_register(REG_MBIST_STATUS, 0, "MBIST_STATUS after rst_n ended a run");
  endtask

  // scan shift under test_mode, then normal events
  task automatic test_shift();
    dcc_event ev;
    int phase;
    logic [31:0] test_spi_read;
    rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    spi_cs_n = 1;
    spi_sclk = 0;
    spi_mosi = 0;
    lnk_frame = 0;
    lnk_d = 0;
    in_shift = 1;
    #200;

    // the tester runs clk_core at the 100 MHz of the test clock, whatever the speed grade
    test_clock = 1;
    test_mode = 1;

    // rst_n alone holds the core in test mode
    repeat (4) @(negedge clk_core);
    for (int c = 0; c < 16; c++) begin
      @(negedge clk_core);
      if (out_clk !== 1'b0 || out_frame !== 1'b0 || out_d !== OUT_IDLE)
        fail($sformatf("core not held by rst_n in test mode: out_clk %b out_frame %b out_d %h", out_clk, out_frame, out_d));
    end

    // capture mode: a register read with the spi root on the test clock; the
    // frame starts at the first test-clock edge after rst_n, as cs_n resets nothing here
    spi_cs_n = 0;
    spi_mosi = 1;
    rst_n = 1;
    test_spi_read = 0;
    for (int bit_number = 0; bit_number < 48; bit_number++) begin
      @(negedge clk_core);
      if (bit_number >= 15 && bit_number < 47) test_spi_read = {test_spi_read[30:0], spi_miso};
      spi_mosi = bit_number < 7 ? REG_ID[6 - bit_number] : 1'b0;
    end
    if (test_spi_read !== CHIP_ID) fail($sformatf("ID reads %h over spi in capture mode", test_spi_read));
    spi_cs_n = 1;
    spi_mosi = 0;

    // A trigger accepted in the last test-clock cycle before rst_n, with the clock held low through
    // the reset, must leave no event behind, because rst_n reaches the link domain directly here.
    @(negedge clk_core);
    lnk_frame = 1;
    @(negedge clk_core);
    lnk_frame = 0;
    @(negedge clk_core);
    core_clock_stopped = 1;
    rst_n = 0;
    #1000;
    rst_n = 1;
    #100;
    core_clock_stopped = 0;
    for (int c = 0; c < 1500; c++) begin
      @(negedge clk_core);
      if (out_frame !== 1'b0) begin
        fail("an event left after a trigger that preceded rst_n in test mode");
        break;
      end
    end
    rst_n = 0;
    #200;
    rst_n = 1;
    #100;
    $display("FIGURE shift_start_ns %0d", longint'($realtime));
    for (int round = 0; round < 3; round++) begin
      @(negedge clk_core);
      scan_en = 1;
      for (int c = 0; c < 600; c++) begin
        @(negedge clk_core);
        phase = c % 4;
        lnk_d = random.next();
        lnk_d[3] = phase[1];
        lnk_d[1] = phase[1] ^ phase[0];
        lnk_frame = random.next() & 1;
        spi_mosi = random.next() & 1;
      end
      @(negedge clk_core);
      scan_en = 0;
      repeat (2) @(negedge clk_core);
    end
    $display("FIGURE shift_end_ns %0d", longint'($realtime));
    rst_n = 0;
    #200;
    test_mode = 0;
    test_clock = 0;
    lnk_frame = 0;
    in_shift = 0;
    #100;
    start_run(COEF_RANDOM);
    run_traffic(5, 401, traffic(50, 10, 30, 30));
    drain(1.0e6);
    #5000;
    check_counters();
    mbist_test_mode();
  endtask

  // statistics clear

  // The model counts from bit 39 of the clearing frame, and sorts the counts of events in flight by
  // their times against the window in which the write cycle lies.
  function automatic void model_clear(realtime bit39);
    clear_from = bit39;
    clear_to = bit39 + 6 * core_period;
    flags_from(bit39, clear_to + core_time(BUSY_LAG));
    refused_count = 0;
    stored_low = 0;
    stored_high = 0;
    dropped_count = 0;
    dropped_maybe = 0;
    truncated_low = 0;
    truncated_high = 0;
    foreach (link_discarded[l]) begin
      link_discarded[l] = 0;
      link_losses[l] = 0;
      link_bad_slots[l] = 0;
    end
  endfunction

  function automatic logic [31:0] clear_value(logic [31:0] extra = 0);
    return ctrl_shadow | (32'h1 << CTRL_CNT_CLR) | extra;
  endfunction

  // a CTRL write with CNT_CLR whose bit 39 lands at the given time
  task automatic clear_at(realtime bit39, logic [31:0] value);
    if (bit39 - 4000.0 < $realtime - 0.01 || spi_lock) begin
      fail($sformatf("a clear for %0.3f us cannot start in time", bit39 / 1000.0));
      wait (!spi_lock);
      bit39 = $realtime + 4000.0;
    end
    #(bit39 - 4000.0 - $realtime);
    model_clear(bit39);
    spi_write(REG_CTRL, value);
    ctrl_shadow = value & CTRL_RESET;
  endtask

  task automatic clear_now(logic [31:0] value);
    wait (!spi_lock);
    clear_at($realtime + 4000.0, value);
  endtask

  // Link edges fall on a few phases of clk_core an equal distance apart, 4 phases at 9.98 ns and 8 at
  // 9.072 ns. A placed edge goes halfway between two of them, 1.25 ns after a core edge at 9.98 ns and
  // 0.56 ns at 9.072 ns, and so does every link edge after it, apart from a drift of 1 or 2 ps a link cycle.
  function automatic real link_edge_offset();
    real spacing;
    real phase;
    spacing = core_period;
    for (int k = 1; k <= 16; k++) begin
      phase = k * LINK_PERIOD - core_period * $floor(k * LINK_PERIOD / core_period);
      if (core_period - phase < phase) phase = core_period - phase;
      if (phase < 0.01) break;
      if (phase < spacing) spacing = phase;
    end
    return spacing / 2;
  endfunction

  // Holds the link clock once, before its next falling edge, so that the rising edge after link cycle
  // `cycle` comes link_edge_offset() after a rising clk_core edge. Each crossing then takes the same
  // number of core cycles in every step of a sweep. Called at a rising lnk_clk edge.
  task automatic place_link_edge(longint cycle, output realtime placed);
    real phase;
    real offset;
    offset = link_edge_offset();
    placed = $realtime + link_time(cycle - link_cycle);
    phase = placed - core_rise_time;
    phase = phase - core_period * $floor(phase / core_period);
    link_hold = offset - phase;
    if (link_hold <= 0.0) link_hold += core_period;
    placed += link_hold;
  endtask

  // bit 39 of a clear, mid-cycle and a whole number of core cycles from a placed link edge
  function automatic realtime clear_time(realtime placed, int offset);
    return placed - link_edge_offset() + core_time(offset + 0.5);
  endfunction

  task automatic wait_seen(realtime limit);
    realtime start;
    start = $realtime;
    while (expected.size() > 0 && $realtime - start < limit) #200;
    if (expected.size() > 0) fail($sformatf("event %0d not seen", expected[0].number));
  endtask

  task automatic read_register(logic [6:0] address, output int value);
    logic [31:0] data;
    spi_read(address, data);
    value = int'(data);
  endtask

  // sweep shapes: few channels, and for the primer one more bank write at the end of link 7
  function automatic void sparse_event(dcc_event ev, bit spill);
    int status [LINKS];
    int words [LINKS];
    all_status(status, words);
    fill_event(ev, status, words, traffic(0, 0, 0, 0), coef_shadow, random);
    if (spill) begin
      ev.slots[7].data[3][31:30] = 2'b10;
      ev.slots[7].data[4][31:30] = 2'b10;
      ev.slots[7].data[3 + CHANNELS - 1][31:30] = 2'b11;
    end
    ev.build(coef_shadow);
    ev.may_truncate = allow_truncation;
    ev.pending_links = LINKS;
  endfunction

  localparam int SWEEP_EVENT = 0;
  localparam int SWEEP_LATE = 1;
  localparam int SWEEP_REFUSED = 2;
  localparam int SWEEP_DISCARD = 3;
  localparam int SWEEP_LOSS = 4;
  localparam int SWEEP_DROPPED = 5;
  localparam int LATE_LINK = 5;
  localparam int DISCARD_LINK = 2;
  localparam int LOSS_LINK = 3;
  localparam int LATE_TIMEOUT = 600;

  string sweep_names [6] = '{"EVENTS", "LINK_ERRORS[23:16]", "TRIG_REFUSED", "LINK_ERRORS[7:0]", "LINK_ERRORS[15:8]",
                             "DROPPED"};
  int sweep_length;
  bit filler_paused;
  bit filler_running;
  dcc_event last_filler;

  // A primer event, then the swept one `spacing` link cycles later, with every link complete or with one
  // link late. The clear is placed from the swept event's ready edge, or from its trigger.
  task automatic event_pair(int spacing, bit late, output realtime placed, output dcc_event primer,
                            output dcc_event ev);
    longint first;
    @(posedge lnk_clk);
    first = link_cycle + 1;
    frame_at_cycle = first;
    @(posedge lnk_clk);
    primer = new_event(trig_count);
    ev = new_event(trig_count + 1);
    trig_count += 2;
    sparse_event(primer, 1);
    sparse_event(ev, 0);
    if (late) begin
      primer.slots[LATE_LINK].status = ST_LATE;
      primer.slots[LATE_LINK].words = 0;
      ev.slots[LATE_LINK].status = ST_LATE;
      ev.slots[LATE_LINK].words = 0;
      primer.build(coef_shadow);
      ev.build(coef_shadow);
      primer.pending_links = -1000;
      ev.pending_links = -1000;
      link_bad_slots[LATE_LINK] += 2;
    end
    for (int l = 0; l < LINKS; l++) begin
      if (late && l == LATE_LINK) continue;
      push_packet(l, primer, PACKET_WORDS, 1);
      repeat ((spacing - 300) / 8) push_word(l, LINK_IDLE, 0);
      push_packet(l, ev, PACKET_WORDS, 1);
    end
    expected.push_back(primer);
    expected.push_back(ev);
    @(posedge lnk_clk);
    frame_at_cycle = first + spacing;
    place_link_edge(late ? first + spacing : link_cycle + queue_cycles(), placed);
  endtask

  // two refused triggers, with every slot held by triggers whose packets never come
  task automatic refused_pair(output realtime placed);
    longint first;
    @(posedge lnk_clk);
    first = link_cycle + 1;
    frame_at_cycle = first;
    trig_count += 2;
    refused_count += 2;
    @(posedge lnk_clk);
    @(posedge lnk_clk);
    frame_at_cycle = first + 400;
    place_link_edge(first + 400, placed);
  endtask

  // two one-word packets with no slot open, or two runs of four misses, on one link
  task automatic link_pair(int kind, output realtime placed);
    int link;
    @(posedge lnk_clk);
    link = kind == SWEEP_DISCARD ? DISCARD_LINK : LOSS_LINK;
    for (int k = 0; k < 2; k++) begin
      if (kind == SWEEP_DISCARD) begin
        push_word(link, packet_header(trig_count + 2000, random.below(4096)), 0);
        push_word(link, LINK_IDLE, 0);
        link_discarded[link]++;
      end else begin
        repeat (4) push_word(link, garbage_word(), 0);
        link_losses[link]++;
      end
      if (k == 0) repeat (40) push_word(link, LINK_IDLE, 0);
    end
    place_link_edge(link_cycle + queue_cycles() - (kind == SWEEP_DISCARD ? 8 : 0), placed);
  endtask

  // An event that must be dropped. DROPPED is read away from zero first. At the header of a long output
  // event OCCUPANCY shows no free descriptor, or one that the filler still in flight takes, and none comes
  // free before that event's trailer is fetched. The swept event is made ready 9.5 us after the header,
  // which leaves room for the OCCUPANCY frame and the clear's frame, and it is checked within 60 core cycles,
  // before that fetch at both core periods. The fillers behind it are checked only after DROPPED has been
  // read again. Returns 0 when these do not hold.
  task automatic dropped_one(output realtime placed, output dcc_event ev, output bit valid);
    logic [31:0] data;
    logic [31:0] dropped;
    int seen;
    realtime read_start;
    dcc_event filler;
    link_cycles(1000);
    spi_read(REG_DROPPED, dropped);
    // The wait is on changes of the shared count. A condition on the local copy would add a trigger
    // for each inlined copy of this task, evaluated in every time step of every run.
    do begin
      seen = long_headers;
      while (long_headers <= seen) @(long_headers);
    end while (event_length < 166);
    filler_paused = 1;
    read_start = $realtime;
    fork
      spi_read(REG_OCCUPANCY, data);
      begin
        link_cycles(3);
        filler = last_filler;
        @(posedge lnk_clk);
        frame_at_cycle = link_cycle + 1;
        @(posedge lnk_clk);
        ev = new_event(trig_count);
        trig_count++;
        sparse_event(ev, 0);
        ev.may_drop = 1;
        repeat ((761 - queue_cycles() - PACKET_WORDS * 8) / 8) for (int l = 0; l < LINKS; l++) push_word(l, LINK_IDLE, 0);
        for (int l = 0; l < LINKS; l++) push_packet(l, ev, PACKET_WORDS, 1);
        expected.push_back(ev);
        @(posedge lnk_clk);
        place_link_edge(link_cycle + queue_cycles(), placed);
        filler_paused = 0;
      end
    join
    valid = dropped != 0 && placed + core_time(60) < header_time + output_time(event_length) &&
            (data[21:16] == 0 || (data[21:16] == 1 && (filler.ready_time == 0 || filler.ready_time > read_start + 1000.0)));
    if (verbose) $display("%0.3f us: drop step at the header of a %0d-word event from %0.3f us, DROPPED %0d, OCCUPANCY %h, filler ready %0.3f us, ready edge %0.3f us",
                          $realtime / 1000.0, event_length, header_time / 1000.0, dropped, data, filler.ready_time / 1000.0,
                          placed / 1000.0);
  endtask

  int sweep_seen [int];
  int sweep_truncating;
  int late_events_seen [int];
  int late_length;
  int sweep_tries;

  // One step of a sweep: a count of the given kind with a primer before it, and a clear placed offset core
  // cycles from the count's reference edge. The outcome is the count read after the clear, for EVENTS 0
  // when the event's counts were lost, 1 when EVENTS kept it and CYCLES_MAX did not, 2 when both kept it.
  task automatic clear_step(int kind, int offset, output int outcome);
    dcc_event primer;
    dcc_event ev;
    realtime placed;
    realtime bit39;
    bit valid;
    int value;
    int truncated;
    int cycles;
    string name;
    name = $sformatf("clear %0d core cycles from the %s count", offset, sweep_names[kind]);
    valid = 1;
    case (kind)
      SWEEP_EVENT, SWEEP_LATE: event_pair(401, kind == SWEEP_LATE, placed, primer, ev);
      SWEEP_DROPPED: dropped_one(placed, ev, valid);
      SWEEP_REFUSED: refused_pair(placed);
      default: link_pair(kind, placed);
    endcase
    bit39 = clear_time(placed, offset);
    clear_at(bit39, clear_value());
    outcome = -1;
    case (kind)
      SWEEP_EVENT: begin
        wait_seen(100000.0);
        read_register(REG_EVENTS, value);
        read_register(REG_TRUNCATED, truncated);
        read_register(REG_CYCLES_MAX, cycles);
        if (value < stored_low || value > stored_high || value > 1)
          fail($sformatf("%s: EVENTS reads %0d, expected %0d to %0d", name, value, stored_low, stored_high));
        if (truncated != 0) fail($sformatf("%s: TRUNCATED reads %0d", name, truncated));
        if (cycles != 0 && cycles != sweep_length)
          fail($sformatf("%s: CYCLES_MAX reads %0d, expected 0 or the event's %0d", name, cycles, sweep_length));
        if (value == 0 && cycles != 0)
          fail($sformatf("%s: CYCLES_MAX kept the event that EVENTS lost", name));
        outcome = value == 0 ? 0 : (cycles == 0 ? 1 : 2);
        stored_low = value;
        stored_high = value;
      end
      SWEEP_LATE: begin
        wait_seen(100000.0);
        read_register(REG_LINK_ERRORS + LATE_LINK, value);
        if (value[31:16] > 1 || value[15:0] != 0)
          fail($sformatf("%s: LINK_ERRORS[%0d] reads %h, expected 00000000 or 00010000", name, LATE_LINK, value));
        outcome = value[23:16];
        link_bad_slots[LATE_LINK] = outcome;
        read_register(REG_EVENTS, value);
        read_register(REG_CYCLES_MAX, cycles);
        if (value < stored_low || value > stored_high || value > 1)
          fail($sformatf("%s: EVENTS reads %0d, expected %0d to %0d", name, value, stored_low, stored_high));
        if (value == 0 && outcome == 1) fail($sformatf("%s: EVENTS lost the event whose late slot was kept", name));
        if (value == 1 && cycles != 0) late_length = cycles;
        late_events_seen[offset] = value;
        stored_low = value;
        stored_high = value;
      end
      SWEEP_DROPPED: begin
        logic [31:0] status;
        bit level;

        // DROP_SEEN is read on both sides of DROPPED, so that it must follow the count whichever way the
        // clear went. The first read stands in for a wait, because the drop reaches its counter within
        // 50 core cycles of bit 39 and DROPPED must be read before the next filler is checked.
        spi_read(REG_STATUS, status);
        read_register(REG_DROPPED, value);
        spi_read(REG_STATUS, status);
        if (busy_constant(clear_from, clear_to + core_time(BUSY_LAG), level) && level) sweep_truncating++;
        if (value > 1) fail($sformatf("%s: DROPPED reads %0d, expected 0 or 1", name, value));
        if (valid) begin
          outcome = value;
          dropped_count = value;
          dropped_maybe = 0;
          ev.optional = 1;
        end
      end
      SWEEP_REFUSED: begin
        link_cycles(100);
        read_register(REG_TRIG_REFUSED, value);
        if (value > 1) fail($sformatf("%s: TRIG_REFUSED reads %0d, expected 0 or 1", name, value));
        outcome = value;
        refused_count = value;
      end
      default: begin
        int link;
        int shift;
        link = kind == SWEEP_DISCARD ? DISCARD_LINK : LOSS_LINK;
        shift = kind == SWEEP_DISCARD ? 0 : 8;
        link_cycles(100);
        read_register(REG_LINK_ERRORS + link, value);
        if ((value >> shift) > 1 || (value & ~(32'hFF << shift)) != 0)
          fail($sformatf("%s: LINK_ERRORS[%0d] reads %h", name, link, value));
        outcome = value >> shift;
        if (kind == SWEEP_DISCARD) link_discarded[link] = outcome;
        else link_losses[link] = outcome;
      end
    endcase
    if (verbose) $display("%s: outcome %0d", name, outcome);
    if (outcome >= 0) sweep_seen[offset] = outcome;
  endtask

  // One process runs every sweep step, so that the step's code exists once in the compiled bench.
  int step_kind;
  int step_offset;
  int step_outcome;
  int step_requests;
  int step_completed;

  initial begin
    step_requests = 0;
    step_completed = 0;
    forever begin
      wait (step_requests > step_completed);
      clear_step(step_kind, step_offset, step_outcome);
      step_completed++;
    end
  end

  // a step that must give an outcome, repeated while the drop regime does not allow one
  task automatic sweep_point(int kind, int offset, output int outcome);
    int tries;
    tries = 0;
    do begin
      step_kind = kind;
      step_offset = offset;
      step_requests++;
      wait (step_completed == step_requests);
      outcome = step_outcome;
      tries++;
      sweep_tries++;
    end while (outcome < 0 && tries < 6);
    if (outcome < 0) fail($sformatf("no step of the %s sweep found every descriptor taken", sweep_names[kind]));
  endtask

  // Bisects the clear's offset for the last one at which the count is read after the clear. The first and
  // last offsets lie before any time at which the count can reach its counter and after it.
  task automatic clear_sweep(int kind, int early, int late, int top, output int last);
    int outcome;
    int low;
    int high;
    int middle;
    sweep_seen.delete();
    sweep_point(kind, early, outcome);
    if (outcome != top) fail($sformatf("%s: a clear before the count lost it (outcome %0d)", sweep_names[kind], outcome));
    sweep_point(kind, late, outcome);
    if (outcome != 0) fail($sformatf("%s: a clear after the count kept it (outcome %0d)", sweep_names[kind], outcome));
    low = early;
    high = late;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_point(kind, middle, outcome);
      if (outcome > 0) low = middle;
      else high = middle;
    end
    last = low;
  endtask

  // The write cycle lies in the five core cycles after bit 39, so clears more than five cycles apart
  // keep their order against a count.
  function automatic void check_sweep_order(int kind);
    foreach (sweep_seen[first])
      foreach (sweep_seen[second])
        if (second > first + 5 && sweep_seen[second] > sweep_seen[first])
          fail($sformatf("%s: the clear at %0d kept more of the count than the one at %0d", sweep_names[kind],
                         second, first));
  endfunction

  task automatic sweep_kind(int kind, int early, int late, output int last);
    clear_sweep(kind, early, late, 1, last);
    check_sweep_order(kind);
    $display("clear sweep %s: counted after clears up to %0d core cycles from the reference edge, %0d steps",
             sweep_names[kind], last, sweep_seen.size());
  endtask

  // A late slot counts when the sequencer starts the event, 10 cycles after its first staging read, and
  // EVENTS one cycle after the last write, which comes CYCLES_MAX cycles after that read. The slot closes
  // LATE_TIMEOUT link cycles after the trigger, 750 core cycles at 9.98 ns and 825 at 9.072 ns, and the
  // sweep runs from 50 core cycles before that to 450 after.
  task automatic sweep_late();
    int last_late;
    int timeout_cycles;
    int low;
    int high;
    int middle;
    int outcome;
    late_events_seen.delete();
    late_length = 0;
    timeout_cycles = int'($floor(link_time(LATE_TIMEOUT) / core_period));
    sweep_kind(SWEEP_LATE, timeout_cycles - 50, timeout_cycles + 450, last_late);
    low = last_late;
    high = timeout_cycles + 450;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_point(SWEEP_LATE, middle, outcome);
      if (late_events_seen[middle] > 0) low = middle;
      else high = middle;
    end
    $display("clear sweep LINK_ERRORS[23:16] against EVENTS: %0d core cycles apart, event length %0d",
             low - last_late, late_length);
    if (late_length < 302 || late_length > 330) fail($sformatf("CYCLES_MAX reads %0d for the late event", late_length));
    if (low - last_late - (late_length - 10) > 5 || low - last_late - (late_length - 10) < -5)
      fail($sformatf("the late slot counted %0d core cycles before EVENTS, expected %0d within 5", low - last_late,
                     late_length - 10));
  endtask

  // EVENTS against CYCLES_MAX
  task automatic sweep_events();
    int last_events;
    int last_cycles;
    int outcome;
    int low;
    int high;
    int middle;
    clear_sweep(SWEEP_EVENT, -100, 600, 2, last_events);
    low = -100;
    high = last_events;
    if (sweep_seen[high] == 2) fail("EVENTS and CYCLES_MAX lost the event to the same clear");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      sweep_point(SWEEP_EVENT, middle, outcome);
      if (outcome == 2) low = middle;
      else high = middle;
    end
    last_cycles = low;
    if (verbose) foreach (sweep_seen[offset]) $display("EVENTS sweep: offset %0d outcome %0d", offset, sweep_seen[offset]);
    check_sweep_order(SWEEP_EVENT);
    $display("clear sweep EVENTS: counted after clears up to %0d core cycles from the ready edge, CYCLES_MAX up to %0d (%0d apart)",
             last_events, last_cycles, last_events - last_cycles);
    // CYCLES_MAX counts 5 or 6 cycles before the last write and EVENTS one after it, 6 or 7 cycles
    // apart, and the write cycle may lie anywhere in its window of five
    if (last_events - last_cycles > 12 || last_events - last_cycles < 1)
      fail($sformatf("EVENTS kept an event that CYCLES_MAX lost over %0d clear offsets, expected 1 to 12",
                     last_events - last_cycles));

    // clear while the event is in the packer: its whole length afterwards
    sweep_point(SWEEP_EVENT, last_cycles - 150, outcome);
    if (outcome != 2) fail("a clear while the event was in the packer lost its length");
  endtask

  // full events every 328 link cycles, or as soon as the links are free, which use up the descriptors
  task automatic run_fillers();
    dcc_event ev;
    while (filler_running) begin
      if (filler_paused || queue_cycles() > 200) begin
        @(negedge lnk_clk);
      end else begin
        plain_event(ev, traffic(100, 0, 100, 100, 1));
        ev.may_drop = 1;
        last_filler = ev;
        link_cycles(326);
      end
    end
  endtask

  // DESC_MIN 1 holds truncation on while no descriptor is free, so that every drop falls in truncation
  task automatic use_up_descriptors();
    logic [31:0] data;
    int polls;
    configure(2048, 4095, 4094, 1);
    filler_running = 1;
    filler_paused = 0;
    fork
      run_fillers();
    join_none
    polls = 0;
    do begin
      link_cycles(2000);
      spi_read(REG_OCCUPANCY, data);
      polls++;
    end while (data[21:16] != 0 && polls < 40);
    if (data[21:16] != 0) fail("the descriptors never ran out");
  endtask

  task automatic wait_drop(string name);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      link_cycles(400);
      spi_read(REG_DROPPED, data);
      polls++;
    end while (data == 0 && polls < 20);
    if (data == 0) fail($sformatf("no event dropped %s", name));
  endtask

  // stored events discarded, counters kept
  task automatic core_reset();
    logic [31:0] data;
    int polls;
    cut_allowed = 1;
    expect_reset_losses();
    bench_armed = 0;
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << CTRL_CORE_RST));
    flush_links();
    polls = 0;
    do begin
      spi_read(REG_STATUS, data);
      polls++;
    end while (data[STATUS_RESET_BUSY] && polls < 10);
    if (data[STATUS_TRUNCATING]) fail($sformatf("STATUS %h: TRUNCATING high after CORE_RST emptied the buffer", data));
    while (expected.size() > 0) begin
      if (expected[0].may_abort) begin
        stored_high++;
        truncated_high++;
      end
      void'(expected.pop_front());
    end
    cut_allowed = 0;
    trig_count = 0;
    link_cycles(80);
    bench_armed = 1;
  endtask

  // seven triggers in consecutive link cycles (the seventh refused, its packets discarded), four misses in
  // a row and a trigger without packets, on every link
  task automatic counts_on_every_link();
    dcc_event ev;
    int status [LINKS];
    int words [LINKS];
    link_cycles(queue_cycles() + 1000);
    all_status(status, words);
    for (int k = 0; k < 7; k++) begin
      @(negedge lnk_clk);
      lnk_frame = 1;
      ev = new_event(trig_count);
      trig_count++;
      fill_event(ev, status, words, traffic(30, 5, 30, 30), coef_shadow, random);
      if (k < 6) begin
        ev.build(coef_shadow);
        ev.may_truncate = allow_truncation;
        ev.pending_links = LINKS;
        for (int l = 0; l < LINKS; l++) push_packet(l, ev, PACKET_WORDS, 1);
        expected.push_back(ev);
      end else begin
        refused_count++;
        for (int l = 0; l < LINKS; l++) begin
          push_packet(l, ev, PACKET_WORDS, 0);
          link_discarded[l]++;
        end
      end
    end
    @(negedge lnk_clk);
    lnk_frame = 0;
    link_cycles(queue_cycles() + 100);
    for (int l = 0; l < LINKS; l++) begin
      repeat (4) push_word(l, garbage_word(), 0);
      link_losses[l]++;
    end
    link_cycles(queue_cycles() + 100);
    for (int l = 0; l < LINKS; l++) status[l] = ST_LATE;
    issue_event(ev, status, words, traffic(30, 5, 30, 30));
    link_cycles(link_timeout_shadow + 400);
  endtask

  // every counter away from zero, then a clear in 200 kHz traffic; afterwards every kind counts from 0
  task automatic clear_in_traffic();
    dcc_event ev;
    int value;
    bit cleared;
    configure(2400, 3072, 2048, 4);
    counts_on_every_link();
    spi_write(REG_DESC_MIN, 63);
    plain_event(ev, traffic(30, 5, 30, 30));
    ev.must_truncate = 1;
    link_cycles(399);
    spi_write(REG_DESC_MIN, 4);
    cleared = 0;
    fork
      begin
        for (int address = REG_EVENTS; address <= REG_TRIG_REFUSED; address++) begin
          read_register(address, value);
          if (value == 0) fail($sformatf("register %h reads 0 before the clear", address));
        end
        read_register(REG_CYCLES_MAX, value);
        if (value == 0) fail("CYCLES_MAX reads 0 before the clear");
        for (int l = 0; l < LINKS; l++) begin
          read_register(REG_LINK_ERRORS + l, value);
          if (value[7:0] == 0 || value[15:8] == 0 || value[23:16] == 0)
            fail($sformatf("LINK_ERRORS[%0d] reads %h before the clear", l, value));
        end
        expect_flags(0, 1, 1, "before the clear in traffic");
        #(random.below(5000));
        clear_now(clear_value());
        $display("clear in traffic at %0.3f us", clear_from / 1000.0);
        expect_flags(0, 0, 0, "after the clear in traffic");
        cleared = 1;
      end
      begin
        while (!cleared) begin
          plain_event(ev, traffic(30, 5, 30, 30));
          link_cycles(399);
        end
        run_traffic(4, 401, traffic(30, 5, 30, 30));
      end
    join
    counts_on_every_link();

    // truncated events, held on by DESC_MIN
    spi_write(REG_DESC_MIN, 63);
    desc_min_shadow = 63;
    for (int k = 0; k < 3; k++) begin
      plain_event(ev, traffic(30, 5, 30, 30));
      ev.must_truncate = 1;
      link_cycles(399);
    end
    spi_write(REG_DESC_MIN, 4);
    desc_min_shadow = 4;
    run_traffic(4, 401, traffic(30, 5, 30, 30));
    drain(1.0e6);
    check_counters();
    read_register(REG_CYCLES_MAX, value);
    if (value < 302 || value > 330) fail($sformatf("CYCLES_MAX reads %0d after the clear, expected 302 to 330", value));
  endtask

  // 8-bit fields stop at 255, and count again from 0 after a clear
  task automatic saturate_link_errors();
    int value;
    link_errors_exact = 1;
    for (int round = 0; round < 260; round++) begin
      for (int l = 0; l < LINKS; l++) begin
        push_word(l, packet_header(trig_count + 2000, 0), 0);
        push_word(l, LINK_IDLE, 0);
        repeat (4) push_word(l, garbage_word(), 0);
        repeat (5) push_word(l, LINK_IDLE, 0);
      end
    end
    link_cycles(queue_cycles() + 100);
    for (int l = 0; l < LINKS; l++) begin
      read_register(REG_LINK_ERRORS + l, value);
      if (value[15:0] !== 16'hFFFF) fail($sformatf("LINK_ERRORS[%0d] reads %h after 260 discards and losses", l, value));
    end
    clear_now(clear_value());
    for (int l = 0; l < LINKS; l++) expect_register(REG_LINK_ERRORS + l, 0, $sformatf("LINK_ERRORS[%0d] after a clear", l));
    for (int round = 0; round < 2; round++) begin
      for (int l = 0; l < LINKS; l++) begin
        push_word(l, packet_header(trig_count + 2000, 0), 0);
        push_word(l, LINK_IDLE, 0);
        repeat (4) push_word(l, garbage_word(), 0);
        repeat (5) push_word(l, LINK_IDLE, 0);
        link_discarded[l]++;
        link_losses[l]++;
      end
    end
    link_cycles(queue_cycles() + 100);
    check_counters();
  endtask

  // the other CTRL fields of a clearing write take effect, and bit 18 of any other write clears nothing
  task automatic clear_fields();
    dcc_event ev;
    clear_now(clear_value() & ~32'h104);
    expect_register(REG_CTRL, 32'h000000FB, "CTRL after a clear that turned off link 2 and CM_GROUP4");
    link_cycles(20);
    run_traffic(2, 401, traffic(50, 10, 30, 30));
    drain(1.0e6);
    spi_write(REG_CTRL, 32'hFFF8FFFF);
    ctrl_shadow = CTRL_RESET;
    spi_write(REG_LINK_TIMEOUT, 32'h00040000 | link_timeout_shadow);
    spi_write(REG_TRUNC_ON, 32'h00040000 | trunc_on_shadow);
    spi_write(REG_TRUNC_OFF, 32'h00040000 | trunc_off_shadow);
    spi_write(REG_DESC_MIN, 32'h00040000 | desc_min_shadow);
    spi_write(REG_COEF_ADDR, 32'h00040000);
    spi_write(REG_COEF_CMD, 32'h00040000);
    spi_write(REG_EVENTS, 32'hFFFFFFFF);
    spi_write(REG_STATUS, 32'hFFFFFFFF);
    spi_write(7'h20, 32'h00040000);
    expect_register(REG_CTRL, CTRL_RESET, "CTRL");
    link_cycles(20);
    run_traffic(1, 401, traffic(50, 10, 30, 30));
    drain(1.0e6);
    check_counters();
  endtask

  task automatic test_clear();
    dcc_event ev;
    int value;
    start_run(COEF_RANDOM);
    check_cycles = 0;
    allow_truncation = 1;
    quiet_time = 5000.0;

    // length of a sweep event alone
    clear_now(clear_value());
    pulse_trigger();
    ev = new_event(trig_count);
    trig_count++;
    sparse_event(ev, 0);
    for (int l = 0; l < LINKS; l++) push_packet(l, ev, PACKET_WORDS, 1);
    expected.push_back(ev);
    wait_seen(100000.0);
    read_register(REG_CYCLES_MAX, sweep_length);
    if (sweep_length < 302 || sweep_length > 330) fail($sformatf("CYCLES_MAX reads %0d", sweep_length));

    // a drop in the cycle of the clear, with the descriptors used up
    use_up_descriptors();
    sweep_truncating = 0;
    sweep_kind(SWEEP_DROPPED, -20, 100, value);
    $display("clear sweep DROPPED: %0d clears with truncation on across the write cycle", sweep_truncating);
    if (sweep_truncating == 0) fail("no clear of the DROPPED sweep fell in truncation");

    // CORE_RST with events dropped since the last clear
    wait_drop("after the DROPPED sweep");
    filler_running = 0;
    link_cycles(400);
    core_reset();
    expect_flags(0, 2, 1, "after CORE_RST with events dropped");

    clear_in_traffic();

    // each kind of count in the cycle of the clear
    configure(2048, 3072, 2048, 4);
    sweep_events();
    configure(LATE_TIMEOUT, 3072, 2048, 4);
    sweep_late();
    sweep_kind(SWEEP_DISCARD, -20, 100, value);
    sweep_kind(SWEEP_LOSS, -20, 100, value);
    configure(12000, 3072, 2048, 4);
    begin
      int status [LINKS];
      int words [LINKS];
      for (int l = 0; l < LINKS; l++) status[l] = ST_LATE;
      for (int k = 0; k < 6; k++) issue_event(ev, status, words, traffic(0, 0, 0, 0));
    end
    sweep_kind(SWEEP_REFUSED, -20, 100, value);
    for (int l = 0; l < LINKS; l++) link_bad_slots[l] += 6;
    wait_seen(200000.0);
    configure(LATE_TIMEOUT, 3072, 2048, 4);

    saturate_link_errors();
    quiet_time = -1;
    clear_fields();
  endtask

  // rst_n, then a clear in the first frame and lnk_frame high from 100 link cycles on, once the links
  // have aligned; the refusals counted are those that reach the counter after the write cycle
  bit record_frames;
  realtime frame_times [$];
  always @(posedge lnk_clk) if (record_frames && lnk_frame === 1'b1) frame_times.push_back($realtime);

  // core cycles from a refused frame to its count
  localparam int REFUSAL_LATENCY = 20;

  task automatic clear_after_rst_n();
    int value;
    int later;
    int around;
    rst_n = 0;
    bench_armed = 0;
    #1200;
    expected.delete();
    reset_model();
    open_flood(2000);
    frame_times.delete();
    @(negedge lnk_clk);
    rst_n = 1;
    fork
      begin
        clear_now(clear_value());
        for (int address = REG_EVENTS; address <= REG_TRUNCATED; address++)
          expect_register(address, 0, $sformatf("register %h after the clear", address));
      end
      begin
        link_cycles(100);
        wild_earliest = $realtime + 2048 * 2.0 * link_half_period;
        lnk_frame = 1;
        record_frames = 1;
        link_cycles(700);
        lnk_frame = 0;
        record_frames = 0;
      end
    join
    bench_armed = 1;

    // the first six triggers hold every slot for LINK_TIMEOUT, so the rest are refused
    later = 0;
    around = 0;
    foreach (frame_times[i]) begin
      if (i < 6) continue;
      if (frame_times[i] > clear_to) later++;
      else if (frame_times[i] + core_time(REFUSAL_LATENCY) >= clear_from) around++;
    end
    read_register(REG_TRIG_REFUSED, value);
    $display("first frame after rst_n clears: TRIG_REFUSED %0d of %0d flood cycles, %0d after the clear and %0d around it",
             value, frame_times.size(), later, around);
    if (value < later || value > later + around)
      fail($sformatf("TRIG_REFUSED reads %0d after a clear in a flood, expected %0d to %0d", value, later, later + around));
    refused_count = value;
    close_flood();
    wild_earliest = 0;
    check_counters();
  endtask

  // after a register reset, the events that it may have discarded are given up
  task automatic settle_reset();
    #40000;
    while (receiving) #200;
    while (expected.size() > 0 && expected[0].optional) begin
      if (expected[0].may_abort) begin
        stored_high++;
        truncated_high++;
      end
      void'(expected.pop_front());
    end
    if (expected.size() > 0) fail($sformatf("event %0d not seen after a register reset", expected[0].number));
    cut_allowed = 0;
  endtask

  // LINK_RST or CORE_RST alone keeps the counters
  task automatic register_reset(int bit_number);
    logic [31:0] data;
    int polls;
    bench_armed = 0;
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << bit_number));
    polls = 0;
    do begin
      spi_read(REG_STATUS, data);
      polls++;
    end while (data[STATUS_RESET_BUSY] && polls < 10);
    if (data[STATUS_RESET_BUSY]) fail("RESET_BUSY stays high after a register reset");
    trig_count = 0;
    link_cycles(80);
    bench_armed = 1;
  endtask

  task automatic expect_all_counters(int events, string name);
    expect_register(REG_EVENTS, events, {"EVENTS ", name});
    for (int address = REG_DROPPED; address <= REG_TRIG_REFUSED; address++)
      expect_register(address, 0, $sformatf("register %h %s", address, name));
    for (int l = 0; l < LINKS; l++) expect_register(REG_LINK_ERRORS + l, 0, $sformatf("LINK_ERRORS[%0d] %s", l, name));
  endtask

  // a clear and a register reset in one write, with every link toggle at 1 before it; the first of six
  // staged events is in the pipeline, or stored events are being sent
  task automatic clear_with_reset(logic [31:0] bits, bit staged);
    dcc_event ev;
    dcc_event doomed;
    logic [31:0] data;
    int value;
    int polls;
    int cuts_before;
    realtime bit39;
    string name;
    name = $sformatf("after CNT_CLR with CTRL bits %h", bits);
    register_reset(CTRL_LINK_RST);
    counts_on_every_link();
    if (staged) begin
      run_traffic(2, 401, traffic(60, 5, 30, 30));
      configure(100, 3072, 2048, 4);
      link_cycles(250);
      for (int k = 0; k < 6; k++) begin
        int status [LINKS];
        int words [LINKS];
        @(negedge lnk_clk);
        lnk_frame = 1;
        ev = new_event(trig_count);
        trig_count++;
        all_status(status, words);
        fill_event(ev, status, words, traffic(60, 5, 30, 30), coef_shadow, random);
        if (k == 0) begin
          for (int l = 0; l < LINKS; l++) push_packet(l, ev, PACKET_WORDS, 0);
          doomed = ev;
        end
      end
      @(negedge lnk_clk);
      lnk_frame = 0;
      doomed.build(coef_shadow);
      doomed.may_abort = 1;
      expected.push_back(doomed);
      bit39 = $realtime + link_time(PACKET_WORDS * 8 + 10) + core_time(160);
    end else begin
      run_traffic(4, 401, traffic(100, 0, 100, 100, 1));
      link_cycles(600);
      wait_header();
      bit39 = header_time + output_time(88);
    end
    cuts_before = cuts;
    cut_allowed = 1;
    expect_reset_losses();
    if (staged && !bits[CTRL_CORE_RST]) doomed.optional = 0;
    bench_armed = 0;
    clear_at(bit39, clear_value(bits));
    flush_links();
    polls = 0;
    do begin
      spi_read(REG_STATUS, data);
      polls++;
    end while (data[STATUS_RESET_BUSY] && polls < 10);
    if (data[STATUS_RESET_BUSY]) fail("RESET_BUSY stays high after a register reset");
    trig_count = 0;
    link_cycles(80);
    bench_armed = 1;
    settle_reset();
    if (!staged && cuts == cuts_before) fail($sformatf("CORE_RST 88 words into a full event did not cut it %s", name));

    // LINK_RST sends the event in progress as aborted and a core reset discards it. The staged events
    // behind it closed late and are dropped uncounted, with their link errors.
    read_register(REG_EVENTS, value);
    $display("clear with CTRL bits %h: EVENTS %0d", bits, value);
    if (value != int'(staged && !bits[CTRL_CORE_RST]))
      fail($sformatf("EVENTS %s reads %0d, expected %0d", name, value, staged && !bits[CTRL_CORE_RST]));
    stored_low = value;
    stored_high = value;
    for (int address = REG_DROPPED; address <= REG_TRIG_REFUSED; address++)
      expect_register(address, 0, $sformatf("register %h %s", address, name));
    for (int l = 0; l < LINKS; l++) expect_register(REG_LINK_ERRORS + l, 0, $sformatf("LINK_ERRORS[%0d] %s", l, name));
    expect_register(REG_CYCLES_MAX, 0, {"CYCLES_MAX ", name});
    configure(2400, 3072, 2048, 4);
    truncated_low = 0;
    truncated_high = 0;
    counts_on_every_link();
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();
  endtask

  // a clear while LINK_RST runs, with the link clock held so that the sequence outlasts two frames
  task automatic clear_in_reset(int hold_cycles);
    logic [31:0] data;
    int value;
    realtime bit39;
    register_reset(CTRL_LINK_RST);
    counts_on_every_link();
    drain(1.0e6);
    bench_armed = 0;
    fork
      spi_write(REG_CTRL, ctrl_shadow | (32'h1 << CTRL_LINK_RST));
      begin
        #(4000.0 + hold_cycles * 2.0 * link_half_period);
        link_hold = 40000.0;
        if (verbose) $display("%0.3f us: link clock held", $realtime / 1000.0);
      end
    join
    spi_read(REG_STATUS, data);
    if (verbose) $display("%0.3f us: STATUS %h in the held LINK_RST", $realtime / 1000.0, data);
    if (!data[STATUS_RESET_BUSY]) fail($sformatf("STATUS %h: the held LINK_RST has ended", data));
    clear_now(clear_value());
    expect_register(REG_EVENTS, 0, "EVENTS after a clear in LINK_RST");
    expect_register(REG_TRIG_REFUSED, 0, "TRIG_REFUSED after a clear in LINK_RST");
    expect_register(REG_LINK_ERRORS, 0, "LINK_ERRORS[0] after a clear in LINK_RST");
    spi_read(REG_STATUS, data);
    if (!data[STATUS_RESET_BUSY]) fail($sformatf("STATUS %h: the held LINK_RST has ended", data));
    #5000;
    do spi_read(REG_STATUS, data); while (data[STATUS_RESET_BUSY]);
    trig_count = 0;
    link_cycles(80);
    bench_armed = 1;
    expect_all_counters(0, "after a clear in LINK_RST, once it has ended");
    counts_on_every_link();
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();
  endtask

  // the first frame after a register reset clears
  task automatic clear_after_reset(int bit_number);
    logic [31:0] data;
    register_reset(CTRL_LINK_RST);
    counts_on_every_link();
    run_traffic(2, 401, traffic(100, 0, 100, 100, 1));
    link_cycles(200);
    cut_allowed = bit_number == CTRL_CORE_RST;
    expect_reset_losses();
    bench_armed = 0;
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << bit_number));
    flush_links();
    clear_now(clear_value());
    spi_read(REG_STATUS, data);
    if (data[STATUS_RESET_BUSY]) fail("RESET_BUSY stays high after a register reset");
    trig_count = 0;
    bench_armed = 1;
    expect_all_counters(0, "after a clear in the first frame after a register reset");
    settle_reset();
    stored_low = 0;
    stored_high = 0;
    truncated_low = 0;
    truncated_high = 0;
    counts_on_every_link();
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();
  endtask

  task automatic test_clear_resets();
    start_run(COEF_RANDOM);
    check_cycles = 0;
    allow_truncation = 1;
    quiet_time = 5000.0;
    clear_after_rst_n();
    configure(2400, 3072, 2048, 4);
    clear_with_reset(32'h1 << CTRL_LINK_RST, 1);
    clear_with_reset(32'h1 << CTRL_CORE_RST, 0);
    clear_with_reset(32'h1 << CTRL_CORE_RST, 1);
    clear_with_reset(32'h3 << CTRL_LINK_RST, 1);
    clear_in_reset(1);
    clear_in_reset(24);
    clear_after_reset(CTRL_LINK_RST);
    mbist_clear();
    mbist_in_reset(CTRL_CORE_RST, 0);
    mbist_in_reset(CTRL_LINK_RST, 24);
    drain(1.0e6);
    check_counters();
    quiet_time = -1;
    clear_after_reset(CTRL_CORE_RST);
  endtask

  // memory self-test

  // Holds the link clock so that its next edge comes at the given time. The hold is set just after an
  // edge, so that it cannot fall on the edge that the clock process is about to make.
  task automatic hold_link_until(realtime hold_end);
    @(lnk_clk);
    #0.1;
    link_hold = hold_end - (link_edge_time + link_half_period);
    if (link_hold < 0.0) link_hold = 0.0;
  endtask

  task automatic mbist_setup(logic [8:0] select, int first, int last, mbist_diag_t diag);
    spi_write(REG_MBIST_RANGE, mbist_range_word(first, last));
    spi_write(REG_MBIST_DIAG, mbist_diag_word(diag));
    mbist_select = select;
    mbist_first = first;
    mbist_last = last;
    mbist_diag = diag;
  endtask

  // A start is a core reset with the test added, so whatever is in flight may be discarded and an
  // output event cut.
  task automatic mbist_start();
    wait (!spi_lock);
    cut_allowed = 1;
    expect_reset_losses();
    bench_armed = 0;
    mbist_bit39 = $realtime + 4000.0;
    mbist_runs++;
    spi_write(REG_MBIST_CTRL, {15'b0, 1'b1, 7'b0, mbist_select});
    flush_links();
  endtask

  // the events in flight were discarded, and numbering restarts at 0
  function automatic void mbist_settle();
    while (expected.size() > 0) begin
      if (expected[0].may_abort) begin
        stored_high++;
        truncated_high++;
      end
      void'(expected.pop_front());
    end
    cut_allowed = 0;
    trig_count = 0;
    bench_armed = 1;
  endfunction

  // A run ends at most 9 link and 46 core cycles of reset sequence after its 70 N + 9 core cycles,
  // counted from the write cycle, which lies within 5 core cycles of bit 39. A read is answered 800 ns
  // into its frame, so a timed run's first read is answered just after that bound and must find the
  // result. Runs that meet a held clock or another reset are polled instead.
  task automatic mbist_finish(string name, bit timed = 1);
    logic [31:0] data;
    logic [8:0] flags;
    realtime due;
    int polls;
    due = mbist_bit39 + core_time(5 + mbist_cycles(mbist_first, mbist_last) + MBIST_SEQUENCE_CORE + 2) +
          link_time(MBIST_SEQUENCE_LINK + 1) - 800.0;
    wait (!spi_lock);
    if (due > $realtime) #(due - $realtime);
    polls = 0;
    do begin
      spi_read(REG_MBIST_STATUS, data);
      polls++;
    end while (!timed && data[MBIST_BUSY] && polls < 50);
    if (mbist_window_end > 0 && data[MBIST_DONE]) begin
      $display("FIGURE mbist_end_ns %0d", longint'(mbist_window_end));
      mbist_window_end = 0;
    end
    flags = mbist_flags(mbist_select, mbist_first, mbist_last, mbist_diag);
    if (data !== mbist_result(flags))
      fail($sformatf("MBIST_STATUS reads %h %s, expected %h (SELECT %h, range %0d to %0d, MBIST_DIAG %h)", data,
                     name, mbist_result(flags), mbist_select, mbist_first, mbist_last, mbist_diag_word(mbist_diag)));
    expect_register(REG_MBIST_CYCLES, mbist_cycles(mbist_first, mbist_last), {"MBIST_CYCLES ", name});
    polls = 0;
    do begin
      spi_read(REG_STATUS, data);
      polls++;
    end while (!timed && data[STATUS_RESET_BUSY] && polls < 10);
    if (data[STATUS_RESET_BUSY] || !data[STATUS_ARMED]) fail($sformatf("STATUS reads %h %s", data, name));
    mbist_run_cycles += mbist_cycles(mbist_first, mbist_last);
    mbist_settle();
    if (verbose)
      $display("%0.3f us: self-test %s, SELECT %h, range %0d to %0d, MBIST_DIAG %h, flags %h", $realtime / 1000.0,
               name, mbist_select, mbist_first, mbist_last, mbist_diag_word(mbist_diag), flags);
  endtask

  // a run leaves background 6 at every tested address of a selected macro
  task automatic restore_coefficients();
    int address;
    int next_address;
    if (!mbist_select[MACRO_COEF]) return;
    next_address = -1;
    for (int k = 0; k < mbist_length(mbist_first, mbist_last); k++) begin
      address = (mbist_first + k) % MBIST_ADDRESSES;
      if (address >= COEF_WORDS) continue;
      if (address != next_address) spi_write(REG_COEF_ADDR, address);
      spi_write(REG_COEF_DATA, coef_shadow[address]);
      next_address = address + 1;
    end
  endtask

  task automatic mbist_run(logic [8:0] select, int first, int last, mbist_diag_t diag, string name);
    mbist_setup(select, first, last, diag);
    mbist_start();
    mbist_finish(name);
    restore_coefficients();
  endtask

  // diagnostics drawn from the seed
  localparam int RANGE_AROUND = 0;
  localparam int RANGE_SINGLE = 1;
  localparam int RANGE_WRAP = 2;

  function automatic mbist_diag_t random_diagnostic(int macro);
    mbist_diag_t diag;
    diag.enable = 1;
    diag.macro = macro;
    diag.background = random.below(7);
    diag.element = random.range(1, 5);
    diag.address = random.below(macro_words(macro));
    diag.bit_number = random.below(macro_bits(macro));
    return diag;
  endfunction

  function automatic logic [8:0] random_select(int macro);
    return 9'(random.next()) | (9'(1) << macro);
  endfunction

  function automatic int spare_macro();
    int macro;
    macro = random.below(MACROS - 1);
    return macro < MACRO_COEF ? macro : macro + 1;
  endfunction

  // the coefficients only with a diagnostic on them, to spare their reload
  function automatic logic [8:0] select_for(int macro);
    logic [8:0] select;
    select = random_select(macro);
    if (macro != MACRO_COEF) select[MACRO_COEF] = 0;
    return select;
  endfunction

  // A diagnostic whose selection leaves the coefficients out, or tests only their unused words, to
  // spare a reload. The range holds 17 to 31 addresses, so that the run outlasts an SPI frame.
  task automatic spare_coefficients(output mbist_diag_t diag, output logic [8:0] select, output int first,
                                    output int last);
    diag = random_diagnostic(random.below(MACROS));
    if (diag.macro == MACRO_COEF) diag.address = random.range(COEF_WORDS + 16, 512 - 16);
    else diag.address = random.range(16, macro_words(diag.macro) - 16);
    first = diag.address - random.range(8, 15);
    last = diag.address + random.range(8, 15);
    select = select_for(diag.macro);
  endtask

  // A short range around the diagnostic's address: up to five addresses either side, the address
  // alone, or a range that wraps past address 1023, for which the address is moved near an end.
  function automatic void range_around(inout mbist_diag_t diag, input int shape, input int span,
                                       output int first, output int last);
    int below;
    int above;
    below = random.below(span + 1);
    above = random.below(span + 1);
    if (shape == RANGE_SINGLE) begin
      below = 0;
      above = 0;
    end else if (shape == RANGE_WRAP) begin
      if (macro_words(diag.macro) == MBIST_ADDRESSES && random.chance(50)) begin
        above = random.range(1, span);
        diag.address = MBIST_ADDRESSES - 1 - random.below(above);
      end else begin
        below = random.range(1, span);
        diag.address = random.below(below);
      end
    end
    first = (diag.address - below + MBIST_ADDRESSES) % MBIST_ADDRESSES;
    last = (diag.address + above) % MBIST_ADDRESSES;
  endfunction

  // one diagnostic on every macro in random order, then diagnostics that change nothing
  task automatic mbist_diagnostics();
    int order [MACROS];
    int other;
    int held;
    int first;
    int last;
    mbist_diag_t diag;
    foreach (order[m]) order[m] = m;
    for (int m = MACROS - 1; m > 0; m--) begin
      other = random.below(m + 1);
      held = order[m];
      order[m] = order[other];
      order[other] = held;
    end
    foreach (order[k]) begin
      diag = random_diagnostic(order[k]);
      range_around(diag, k % 3, 5, first, last);
      mbist_run(select_for(diag.macro), first, last, diag, $sformatf("with a diagnostic on macro %0d", diag.macro));
    end

    diag = random_diagnostic(random.below(MACROS));
    range_around(diag, RANGE_AROUND, 5, first, last);
    diag.element = 0;
    mbist_run(select_for(diag.macro), first, last, diag, "with a diagnostic in element 0");

    diag = random_diagnostic(random.below(MACRO_COEF + 1));
    diag.address = 512 + random.below(512);
    range_around(diag, RANGE_AROUND, 5, first, last);
    mbist_run(select_for(diag.macro), first, last, diag, "with a diagnostic above a 512-word macro");

    diag = random_diagnostic(random.below(MACRO_COEF + 1));
    diag.bit_number = 32 + random.below(32);
    range_around(diag, RANGE_AROUND, 5, first, last);
    mbist_run(select_for(diag.macro), first, last, diag, "with a diagnostic above a 32-bit macro");

    diag = random_diagnostic(random.below(MACROS));
    range_around(diag, RANGE_AROUND, 5, first, last);
    mbist_run(9'(random.next()) & ~(9'(1) << diag.macro), first, last, diag, "with a diagnostic on an unselected macro");

    diag = random_diagnostic(spare_macro());
    range_around(diag, RANGE_AROUND, 5, first, last);
    diag.element = random.range(6, 7);
    mbist_run(select_for(diag.macro), first, last, diag, $sformatf("with a diagnostic in element %0d", diag.element));

    diag = random_diagnostic(spare_macro());
    range_around(diag, RANGE_AROUND, 5, first, last);
    diag.background = 7;
    mbist_run(select_for(diag.macro), first, last, diag, "with a diagnostic in background 7");

    diag = random_diagnostic(spare_macro());
    range_around(diag, RANGE_AROUND, 5, first, last);
    diag.macro = random.range(MACROS, 15);
    mbist_run(select_for(spare_macro()), first, last, diag, $sformatf("with a diagnostic on macro %0d", diag.macro));

    // the address within the macro, the range clear of it
    diag = random_diagnostic(spare_macro());
    range_around(diag, RANGE_AROUND, 5, first, last);
    do diag.address = random.below(macro_words(diag.macro));
    while (mbist_in_range(diag.address, first, last));
    mbist_run(select_for(diag.macro), first, last, diag, "with a diagnostic outside the range");
  endtask

  // The window of the power analysis must hold the test's activity alone, whatever the sequence
  // takes. It opens at the latest start that the bound allows and closes at the earliest end, and the
  // end is printed once DONE has been read.
  task automatic mbist_window();
    realtime bit39;
    bit39 = mbist_bit39;
    #(bit39 + core_time(5 + MBIST_SEQUENCE_CORE + 2) + link_time(MBIST_SEQUENCE_LINK + 1) - $realtime);
    @(posedge clk_core);
    $display("FIGURE mbist_start_ns %0d", longint'($realtime));
    #(bit39 + core_time(mbist_cycles(mbist_first, mbist_last) - 2) - $realtime);
    @(posedge clk_core);
    mbist_window_end = $realtime;
  endtask

  // Every macro over the whole range, at the reset SELECT and range. A coefficient write, a second
  // start and new settings arrive while it runs, and all of them are ignored.
  task automatic mbist_full_pass();
    logic [31:0] data;
    logic [31:0] fetched;
    logic [31:0] value;
    logic [63:0] background;
    int address;
    int other;
    mbist_diag_t ignored;
    mbist_setup(ALL_MACROS, 0, MBIST_ADDRESSES - 1, no_diagnostic());
    mbist_start();
    fork
      mbist_window();
    join_none
    expect_register(REG_MBIST_STATUS, 32'h1, "MBIST_STATUS in a full pass");
    expect_register(REG_MBIST_CTRL, MBIST_CTRL_RESET, "MBIST_CTRL in a full pass");
    spi_read(REG_STATUS, data);
    if (!data[STATUS_RESET_BUSY] || data[STATUS_ARMED]) fail($sformatf("STATUS reads %h in a full pass", data));

    // a coefficient write while busy
    address = random.below(COEF_WORDS);
    value = make_coefficient(COEF_RANDOM);
    spi_read(REG_COEF_DATA, fetched);
    spi_write(REG_COEF_ADDR, address);
    spi_write(REG_COEF_DATA, value);
    spi_read(REG_STATUS, data);
    if (data[STATUS_COEF_BUSY]) fail($sformatf("STATUS %h: COEF_BUSY high after a coefficient write during a full pass", data));
    expect_register(REG_COEF_ADDR, address, "COEF_ADDR after a coefficient write during a full pass");
    expect_register(REG_COEF_DATA, fetched, "COEF_DATA after a coefficient write during a full pass");

    // writes while busy are ignored
    ignored = random_diagnostic(random.below(MACROS));
    spi_write(REG_MBIST_RANGE, mbist_range_word(ignored.address, ignored.address + 3));
    spi_write(REG_MBIST_DIAG, mbist_diag_word(ignored));
    spi_write(REG_MBIST_CTRL, {15'b0, 1'b1, 7'b0, 9'h0AA});
    expect_register(REG_MBIST_CTRL, MBIST_CTRL_RESET, "MBIST_CTRL after writes in a full pass");
    expect_register(REG_MBIST_RANGE, MBIST_RANGE_RESET, "MBIST_RANGE after writes in a full pass");
    expect_register(REG_MBIST_DIAG, 0, "MBIST_DIAG after writes in a full pass");
    expect_register(REG_MBIST_STATUS, 32'h1, "MBIST_STATUS after a second start in a full pass");
    mbist_finish("after a full pass");
    spi_read(REG_STATUS, data);
    if (data[STATUS_COEF_BUSY]) fail($sformatf("STATUS %h: COEF_BUSY high after a full pass", data));

    // every coefficient holds background 6, the one written during the run too, and a write after it is stored
    background = background_word(6);
    coef_shadow[address] = background[31:0];
    check_coefficient(address);
    other = (address + 1 + random.below(COEF_WORDS - 1)) % COEF_WORDS;
    coef_shadow[other] = background[31:0];
    check_coefficient(other);
    spi_write(REG_COEF_ADDR, address);
    spi_write(REG_COEF_DATA, value);
    coef_shadow[address] = value;
    check_coefficient(address);
    $display("spi: full self-test pass of %0d core cycles, coefficient %0d written during it and after it",
             mbist_cycles(0, 1023), address);
  endtask

  // A fetch during a run is ignored, so COEF_DATA keeps the word fetched before. The run tests unused
  // coefficient words, which then hold background 6 and need no reload.
  task automatic mbist_fetch();
    logic [31:0] data;
    logic [31:0] value;
    logic [63:0] background;
    int address;
    int first;
    int last;
    mbist_diag_t diag;
    address = COEF_WORDS + 8 + random.below(512 - COEF_WORDS - 16);
    value = make_coefficient(COEF_RANDOM);
    spi_write(REG_COEF_ADDR, address);
    spi_write(REG_COEF_DATA, value);
    spi_write(REG_COEF_ADDR, address);
    spi_write(REG_COEF_CMD, 1);
    expect_register(REG_COEF_DATA, value, "COEF_DATA before a fetch during a run");
    diag = random_diagnostic(MACRO_COEF);
    diag.address = address - 3 + random.below(7);
    first = address - 5;
    last = address + 5;
    mbist_setup(random_select(MACRO_COEF), first, last, diag);
    mbist_start();
    spi_write(REG_COEF_CMD, 1);
    spi_read(REG_STATUS, data);
    if (data[STATUS_COEF_BUSY]) fail($sformatf("STATUS %h: COEF_BUSY high after a fetch during a run", data));
    mbist_finish("with a fetch during the run");
    spi_read(REG_STATUS, data);
    if (data[STATUS_COEF_BUSY]) fail($sformatf("STATUS %h: COEF_BUSY high after a run with a fetch", data));
    expect_register(REG_COEF_DATA, value, "COEF_DATA after a fetch during a run");

    // a fetch after the run finds background 6
    spi_write(REG_COEF_CMD, 1);
    expect_register(REG_COEF_ADDR, address, "COEF_ADDR after a fetch during a run");
    background = background_word(6);
    expect_register(REG_COEF_DATA, background[31:0], "COEF_DATA of a fetch after a run");
  endtask

  // a start 88 output words into a full event cuts it, as CORE_RST does
  task automatic mbist_in_traffic();
    mbist_diag_t diag;
    int first;
    int last;
    int cuts_before;
    diag = random_diagnostic(random.below(MACROS));
    range_around(diag, random.below(3), 5, first, last);
    mbist_setup(select_for(diag.macro), first, last, diag);
    run_traffic(4, 401, traffic(100, 0, 100, 100, 1));
    link_cycles(600);
    wait_header();
    cuts_before = cuts;
    #(header_time + output_time(88) - 4000.0 - $realtime);
    mbist_start();
    mbist_finish("started in an output event");
    if (cuts == cuts_before) fail("a self-test start 88 words into a full event did not cut it");
    restore_coefficients();
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    wait_seen(100000.0);
  endtask

  // LINK_RST or CORE_RST written during a run, which ends as usual before the reset runs
  task automatic mbist_with_reset(int bit_number);
    logic [31:0] data;
    logic [8:0] select;
    mbist_diag_t diag;
    int first;
    int last;
    string name;
    name = bit_number == CTRL_LINK_RST ? "with LINK_RST during the run" : "with CORE_RST during the run";
    spare_coefficients(diag, select, first, last);
    mbist_setup(select, first, last, diag);
    mbist_start();
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << bit_number));
    spi_read(REG_STATUS, data);
    if (!data[STATUS_RESET_BUSY]) fail($sformatf("STATUS reads %h %s", data, name));
    mbist_finish(name, 0);
    restore_coefficients();
    run_traffic(1, 401, traffic(60, 5, 30, 30));
    wait_seen(100000.0);
  endtask

  // A start written after DONE while RESET_BUSY is still high runs a second test once the link side
  // has armed. The link clock is held from shortly before the earliest end of the first run until
  // both writes are done, so that the link side cannot arm in between. Only the second start selects
  // the diagnostic's macro, so its flag shows that the second test ran.
  task automatic mbist_after_done();
    logic [31:0] data;
    mbist_diag_t diag;
    int first;
    int last;
    int cycles;
    realtime done_by;
    diag = random_diagnostic(spare_macro());
    first = (diag.address - random.range(2, 5) + MBIST_ADDRESSES) % MBIST_ADDRESSES;
    last = (diag.address + random.range(2, 5)) % MBIST_ADDRESSES;
    cycles = mbist_cycles(first, last);
    mbist_setup(select_for(diag.macro) & ~(9'(1) << diag.macro), first, last, diag);
    mbist_start();
    done_by = mbist_bit39 + core_time(5 + cycles + MBIST_SEQUENCE_CORE + 2) + link_time(MBIST_SEQUENCE_LINK + 1);
    #(mbist_bit39 + core_time(cycles - 8) - $realtime);
    hold_link_until(done_by + 20000.0);
    #(done_by - $realtime);
    expect_register(REG_MBIST_STATUS, 32'h2, "MBIST_STATUS after DONE with the link clock held");
    expect_register(REG_MBIST_CYCLES, cycles, "MBIST_CYCLES after DONE with the link clock held");
    spi_read(REG_STATUS, data);
    if (!data[STATUS_RESET_BUSY] || data[STATUS_ARMED])
      fail($sformatf("STATUS reads %h after DONE with the link clock held", data));
    mbist_run_cycles += cycles;
    mbist_select[diag.macro] = 1;
    mbist_start();
    expect_register(REG_MBIST_STATUS, 32'h1, "MBIST_STATUS after a start written after DONE");
    mbist_finish("started after DONE with the link clock held", 0);
  endtask

  // rst_n ends a run and returns every self-test register to its reset value. The run leaves the
  // coefficients out, because the macros that it tested hold undefined data afterwards.
  task automatic mbist_rst_n();
    mbist_diag_t diag;
    int first;
    int last;
    diag = random_diagnostic(random.below(MACROS));
    first = random.below(MBIST_ADDRESSES);
    last = (first + random.range(40, 80)) % MBIST_ADDRESSES;
    mbist_setup((9'(random.next()) | 9'h1) & ~(9'(1) << MACRO_COEF), first, last, diag);
    mbist_start();
    #(mbist_bit39 + core_time(random.range(60, 2000)) - $realtime);
    rst_n = 0;
    bench_armed = 0;
    #1500;
    expected.delete();
    reset_model();
    rst_n = 1;
    #10;
    expect_register(REG_ID, CHIP_ID, "ID after rst_n during a run");
    expect_register(REG_MBIST_STATUS, 0, "MBIST_STATUS after rst_n during a run");
    expect_register(REG_MBIST_CYCLES, 0, "MBIST_CYCLES after rst_n during a run");
    expect_register(REG_MBIST_CTRL, MBIST_CTRL_RESET, "MBIST_CTRL after rst_n during a run");
    expect_register(REG_MBIST_RANGE, MBIST_RANGE_RESET, "MBIST_RANGE after rst_n during a run");
    expect_register(REG_MBIST_DIAG, 0, "MBIST_DIAG after rst_n during a run");
    expect_flags(0, 0, 0, "after rst_n during a run");
    cut_allowed = 0;
    bench_armed = 1;
    configure(400, 3072, 2048, 4);
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();
  endtask

  // a statistics clear during a run clears every counter as at any other time
  task automatic mbist_clear();
    logic [8:0] select;
    mbist_diag_t diag;
    int first;
    int last;
    spare_coefficients(diag, select, first, last);
    mbist_setup(select, first, last, diag);
    mbist_start();
    clear_now(clear_value());
    mbist_finish("with a clear during the run");
    restore_coefficients();
    expect_all_counters(0, "after a clear during a run");
    expect_register(REG_CYCLES_MAX, 0, "CYCLES_MAX after a clear during a run");
    expect_flags(0, 0, 0, "after a clear during a run");
    stored_low = 0;
    stored_high = 0;
    truncated_low = 0;
    truncated_high = 0;
  endtask

  // A start while a register reset runs, its link clock held for 13 us so that the start lands inside
  // the reset. The hold begins at the write or 24 link cycles after it, so that the start meets the
  // sequence before and after it has disarmed the link side.
  task automatic mbist_in_reset(int bit_number, int hold_cycles);
    logic [31:0] data;
    mbist_diag_t diag;
    int first;
    int last;
    string name;
    name = $sformatf("started in %s held %0d link cycles after its write", bit_number == CTRL_LINK_RST ? "LINK_RST" :
                     "CORE_RST", hold_cycles);
    diag = random_diagnostic(random.below(MACROS));
    range_around(diag, random.below(3), 5, first, last);
    mbist_setup(select_for(diag.macro), first, last, diag);
    cut_allowed = 1;
    expect_reset_losses();
    bench_armed = 0;
    fork
      spi_write(REG_CTRL, ctrl_shadow | (32'h1 << bit_number));
      begin
        #(4000.0 + hold_cycles * 2.0 * link_half_period);
        link_hold = 13000.0;
      end
    join
    flush_links();
    mbist_start();
    spi_read(REG_STATUS, data);
    if (!data[STATUS_RESET_BUSY]) fail($sformatf("STATUS reads %h %s", data, name));
    expect_register(REG_MBIST_STATUS, 32'h1, {"MBIST_STATUS ", name});
    mbist_finish(name, 0);
    restore_coefficients();
    run_traffic(1, 401, traffic(60, 5, 30, 30));
    wait_seen(100000.0);
  endtask

  // A start swept across the end of a register reset. The reset's link clock is held from 24 link
  // cycles after its write until `offset` core cycles before bit 39 of the start, so that the reset
  // ends close to that bit. Every step runs the one address and diagnostic set beforehand.
  task automatic mbist_after_register_reset(int bit_number, int offset);
    realtime reset_bit39;
    cut_allowed = 1;
    expect_reset_losses();
    bench_armed = 0;
    wait (!spi_lock);
    reset_bit39 = $realtime + 4000.0;
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << bit_number));
    flush_links();
    fork
      mbist_start();
      begin
        #(reset_bit39 + link_time(24) - $realtime);
        hold_link_until(mbist_bit39 - core_time(offset));
      end
    join
    mbist_finish($sformatf("started %0d core cycles after the held %s", offset,
                           bit_number == CTRL_LINK_RST ? "LINK_RST" : "CORE_RST"), 0);
  endtask

  // A start in the first frame after rst_n, with the link clock held until `offset` core cycles before
  // its bit 39. Before the link side has armed the start waits for it. The run takes the reset range,
  // so it is still running when the next rst_n ends it.
  task automatic mbist_after_rst_n(int offset);
    logic [31:0] data;
    rst_n = 0;
    bench_armed = 0;
    #1000;
    expected.delete();
    reset_model();
    mbist_select = 9'(random.next()) & ~(9'(1) << MACRO_COEF);
    mbist_first = 0;
    mbist_last = MBIST_ADDRESSES - 1;
    mbist_diag = no_diagnostic();
    @(lnk_clk);
    #0.1;
    link_hold = $realtime + 4010.0 - core_time(offset) - (link_edge_time + link_half_period);
    rst_n = 1;
    #10;
    mbist_start();
    expect_register(REG_MBIST_STATUS, 32'h1, $sformatf("MBIST_STATUS after a start %0d core cycles after the link clock resumed", offset));
    spi_read(REG_STATUS, data);
    if (!data[STATUS_RESET_BUSY] || data[STATUS_ARMED])
      fail($sformatf("STATUS reads %h in a run started in the first frame after rst_n", data));
    cut_allowed = 0;
  endtask

  // a write on the test clock, which starts at the rise of rst_n since spi_cs_n resets nothing in test mode
  task automatic capture_write(logic [6:0] address, logic [31:0] data, int cycles_after);
    logic [39:0] frame;
    frame = {1'b0, address, data};
    rst_n = 0;
    #200;
    spi_cs_n = 0;
    spi_mosi = frame[39];
    rst_n = 1;
    for (int bit_number = 0; bit_number < 40; bit_number++) begin
      @(negedge clk_core);
      spi_mosi = bit_number < 39 ? frame[38 - bit_number] : 1'b0;
    end
    spi_cs_n = 1;
    repeat (cycles_after) @(negedge clk_core);
  endtask

  // A START in capture mode must leave every macro out of BIST mode. With the reset SELECT and range,
  // a run would overwrite every coefficient within the 1500 test-clock cycles that follow. No register
  // can be read after the write, because only rst_n starts another frame and it clears them all.
  task automatic mbist_test_mode();
    rst_n = 0;
    #200;
    in_shift = 1;
    test_clock = 1;
    test_mode = 1;
    capture_write(REG_MBIST_CTRL, MBIST_CTRL_RESET | (32'h1 << MBIST_START), 1500);
    rst_n = 0;
    #200;
    test_mode = 0;
    test_clock = 0;
    in_shift = 0;
    #100;
    start_run(COEF_RANDOM, 0);
    expect_register(REG_MBIST_STATUS, 0, "MBIST_STATUS after a start in capture mode");
    for (int k = 0; k < 2; k++) check_coefficient(random.below(COEF_WORDS));
    run_traffic(3, 401, traffic(50, 10, 30, 30));
    drain(1.0e6);
    check_counters();
  endtask

  bit bench_started;
  bit test_known;
  string test_names [12] = '{"workload", "mixed", "truncation", "full", "links", "cm_missing", "spi", "resets", "reset_min", "shift",
                              "clear", "clear_resets"};

  initial begin
    links = new();
    bench_started = 0;
    next_id = 1;
    wild_low = 0;
    wild_high = 0;
    wild_seen = 0;
    bench_armed = 0;
    in_shift = 0;
    cut_allowed = 0;
    collect_framed = 0;
    receiving = 0;
    busy_level = 0;
    received_count = 0;
    cuts = 0;
    allow_truncation = 0;
    link_cycle = 0;
    frame_edges = 0;
    long_headers = 0;
    core_cycles_up = 0;
    core_cycles_down = 0;
    out_clk_running = 0;
    out_clk_changes = 0;
    out_clk_changes_seen = 0;
    output_changes = 0;
    output_changes_seen = 0;
    poll_running = 0;
    trig_count = 0;
    desc_entries = 0;
    mbist_runs = 0;
    mbist_run_cycles = 0;
    mbist_window_end = 0;
    for (int l = 0; l < LINKS; l++) begin
      link_nibble[l] = 0;
      link_slip[l] = 0;
      link_garbage[l] = 0;
      link_word[l] = LINK_IDLE;
      link_word_tag[l] = 0;
    end
    cs_high_since = 0;

    // Both resets are given a falling edge, so that flops with an asynchronous reset are cleared
    // from a random start state too.
    rst_n = 1;
    spi_cs_n = 0;
    spi_sclk = 0;
    test_mode = 0;
    scan_en = 0;
    #1;
    spi_cs_n = 1;
    #1;
    rst_n = 0;
    $display("test %s, seed %0d, clk_core %.3f ns", test_name, seed, core_period);
    test_known = 0;
    foreach (test_names[i]) if (test_names[i] == test_name) test_known = 1;
    if (!test_known) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    bench_started = 1;
  end

  // each run in a process of its own, which keeps the compiled functions small
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "mixed") begin
      test_mixed();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "truncation") begin
      test_truncation();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "full") begin
      test_full();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "links") begin
      test_links();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "cm_missing") begin
      test_cm_missing();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "spi") begin
      test_spi();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "shift") begin
      test_shift();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "clear") begin
      test_clear();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "clear_resets") begin
      test_clear_resets();
      finish_run();
    end
  end

endmodule
