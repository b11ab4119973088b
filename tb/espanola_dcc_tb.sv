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
  prng random;
  int errors;
  int wild_low;
  int wild_high;
  int wild_seen;
  int wild_first;
  realtime quiet_time = -1;
  bit verbose;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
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
  bit core_clock_stopped;

  initial begin
    clk_core = 0;
    core_clock_stopped = 0;
    #(core_period / 4);
    forever begin
      #(core_period / 2);
      if (!core_clock_stopped || clk_core) clk_core = ~clk_core;
    end
  end

  // The link clock runs 1 ps slow against 12.475 ns so that its phase to clk_core, which is
  // exactly 4:5 at the nominal periods, sweeps through every position during a run.
  initial begin
    lnk_clk = 0;
    link_half_period = 6.238;
    #(1.0 + (seed % 97) * 0.061);
    forever begin
      #(link_half_period + link_phase_step);
      link_phase_step = 0;
      lnk_clk = ~lnk_clk;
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

  function automatic void packet_done(int link, int id);
    dcc_event ev;
    if (!events_by_id.exists(id)) return;
    ev = events_by_id[id];
    ev.pending_links--;
    if (ev.pending_links == 0) begin
      ev.ready_time = $realtime;
      if (start_chain_valid && last_start_estimate + 3000.0 > ev.ready_time)
        ev.ready_time = last_start_estimate + 3000.0;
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

  // the outputs are judged only once the chip has been through rst_n, since a
  // netlist starts from any state
  bit reset_low_seen;
  bit reset_seen;

  always @(negedge rst_n) begin
    core_cycles_up = 0;
    reset_low_seen = 1;
  end

  always @(posedge rst_n) begin
    if (reset_low_seen) reset_seen = 1;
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
      stored_low++;
      stored_high++;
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
        dropped_count++;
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
      stored_high++;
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
      stored_low++;
      stored_high++;
      if (flags[0]) begin
        truncated_low++;
        truncated_high++;
      end
      return;
    end
    if (!ev.built) ev.build(coef_shadow);
    if (flags[0]) begin
      if (!(ev.may_truncate || ev.must_truncate)) fail($sformatf("event %0d truncated unexpectedly", number));
      compare_words(words, ev.truncated, ev, "truncated");
      truncated_low++;
      truncated_high++;
    end else begin
      if (ev.must_truncate) fail($sformatf("event %0d stored whole, expected truncated", number));
      compare_words(words, ev.whole, ev, "whole");
    end
    stored_low++;
    stored_high++;

    // truncation state around the event's check against out_busy
    if (ev.ready_time > 0 && ev.may_truncate && !ev.may_cut) begin
      if (busy_constant(ev.ready_time - 300.0, ev.ready_time + 1200.0, level)) begin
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
    if (event_words.size() == 0) return;
    ev = null;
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
  int spi_requests;
  int spi_completed;
  bit spi_lock;

  task automatic spi_frame(input logic [127:0] bits_out, input int count, output logic [127:0] bits_in,
                           input bit is_read);
    wait (!spi_lock);
    spi_lock = 1;
    spi_request_bits = bits_out;
    spi_request_count = count;
    spi_request_read = is_read;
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
    logic early_miso;
    spi_requests = 0;
    spi_completed = 0;
    spi_lock = 0;
    forever begin
      wait (spi_requests > spi_completed);
      bits_out = spi_request_bits;
      count = spi_request_count;
      is_read = spi_request_read;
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
        if (i >= 1 && rst_n === 1'b1 && spi_miso !== 1'b0 && spi_miso !== 1'b1)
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
      spi_cs_n = 1;
      spi_mosi = random.next() & 1;
      #(100 + random.below(40));
      spi_result_bits = bits_in;
      spi_completed++;
    end
  end

  task automatic spi_write(logic [6:0] address, logic [31:0] data);
    logic [127:0] bits_in;
    spi_frame({88'b0, 1'b0, address, data}, 40, bits_in, 0);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [31:0] data);
    logic [127:0] bits_in;
    spi_frame({80'b0, 1'b1, address, 40'(random.next())}, 48, bits_in, 1);
    data = bits_in[31:0];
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
    truncated_low = 0;
    truncated_high = 0;
    aborted_count = 0;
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
    if (load) load_coefficients(coef_mode);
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

  // end of a run: drain, then every counter against what was seen
  task automatic drain(realtime limit);
    realtime start;
    start = $realtime;
    while (expected.size() > 0 && $realtime - start < limit) #1000;

    // a trigger counted by mistake shows up as an extra all-late event
    if (quiet_time >= 0) #(quiet_time);
    else #(link_timeout_shadow * 12.5 + 8000.0);
    while (expected.size() > 0 && (expected[0].optional || expected[0].may_drop)) begin
      if (expected[0].may_drop && !expected[0].optional) dropped_count++;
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

  task automatic check_counters(bit idle = 1);
    logic [31:0] data;
    spi_read(REG_EVENTS, data);
    if (int'(data) < stored_low || int'(data) > stored_high)
      fail($sformatf("EVENTS reads %0d, expected %0d to %0d", data, stored_low, stored_high));
    expect_register(REG_DROPPED, dropped_count, "DROPPED");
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
        expect_register(REG_LINK_ERRORS + l, {8'b0, 8'(link_bad_slots[l]), 8'(link_losses[l]), 8'(link_discarded[l])},
                        $sformatf("LINK_ERRORS[%0d]", l));
    if (idle) begin
      expect_register(REG_OCCUPANCY, {10'b0, 6'(desc_entries), 16'b0}, "OCCUPANCY at idle");
      spi_read(REG_STATUS, data);
      if (data[STATUS_RESET_BUSY] || !data[STATUS_ARMED] || data[STATUS_COEF_BUSY])
        fail($sformatf("STATUS reads %h at idle", data));
      if (data[STATUS_TRUNCATING] !== (desc_min_shadow > desc_entries))
        fail($sformatf("STATUS.TRUNCATING is %b at idle", data[STATUS_TRUNCATING]));
      if (out_busy !== (desc_min_shadow > desc_entries)) fail($sformatf("out_busy is %b at idle", out_busy));
    end
  endtask

  task automatic finish_run();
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
    drain(2.0e6);
    #20000;
    check_counters();
    if (dropped_count != 0) fail($sformatf("%0d events dropped", dropped_count));
    spi_read(REG_CYCLES_MAX, data);
    $display("FIGURE event_cycles %0d", data[9:0]);
    if (data[31:10] != 0 || data[9:0] < 302 || data[9:0] > 330) fail($sformatf("CYCLES_MAX reads %h", data));
    $display("workload: %0d events, %0d truncated", stored_low, truncated_low);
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
  endtask

  // truncation entry and exit, fixed settings, and the highest threshold
  task automatic test_truncation();
    dcc_event ev;
    logic [31:0] data;
    bit rose;
    bit fell;
    int truncated_before;
    realtime phase_start;
    start_run(COEF_LOW);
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

    // every allocation sets truncation, which then ends only below TRUNC_OFF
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

    // Thresholds are taken at an event start, so one event runs before the new TRUNC_OFF is judged.
    spi_write(REG_TRUNC_OFF, 1);
    trunc_off_shadow = 1;
    plain_event(ev, traffic(60, 5, 40, 40));
    drain(1.0e6);
    if (out_busy !== 1'b0) fail("out_busy stays high at an empty buffer with TRUNC_OFF at 1");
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
    for (int k = 0; k < 38; k++) begin
      plain_event(ev, traffic(100, 0, 100, 100, 1));
      ev.may_drop = 1;
      link_cycles(328);
    end
    drain(2.0e6);
    #5000;
    check_counters();
  endtask

  // descriptors and buffer run out: refused, dropped and truncated events
  task automatic test_full();
    dcc_event ev;
    int status [LINKS];
    int words [LINKS];
    int rounds;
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
    rounds = 40 + desc_entries;
    for (int k = 0; k < rounds; k++) begin
      plain_event(ev, traffic(100, 0, 100, 100, 1));
      ev.may_drop = 1;
      link_cycles(328);
    end
    reset_on_dropped();
    drain(3.0e6);
    #5000;
    check_counters();
    if (dropped_count == 0) fail("no event was dropped with the buffer and descriptors full");
    $display("full: %0d stored, %0d truncated, %0d dropped", stored_low, truncated_low, dropped_count);
  endtask

  // LINK_RST in the channels of an event that was dropped for want of a descriptor
  task automatic reset_on_dropped();
    dcc_event ev;
    dcc_event doomed;
    logic [31:0] data;
    int seen;
    bit met;
    realtime ready_at;
    met = 0;
    for (int attempt = 0; attempt < 8 && !met; attempt++) begin

      // full events until a whole one starts to leave, which holds off the next descriptor
      // return for 160 output words (12.8 us)
      seen = long_headers;
      while (long_headers == seen) begin
        plain_event(ev, traffic(100, 0, 100, 100, 1));
        ev.may_drop = 1;
        for (int k = 0; k < 326 && long_headers == seen; k++) @(negedge lnk_clk);
      end

      // No descriptor free when OCCUPANCY is read means that every event checked until that
      // return is dropped. The next event is sent to be ready about 7.5 us after the header,
      // behind the packets still queued, and the reset lands about 1.5 us into its channels.
      fork
        begin
          realtime delay;
          delay = 3500.0 - queue_cycles() * 2.0 * link_half_period;
          if (delay > 0) #(delay);
          plain_event(doomed, traffic(100, 0, 100, 100, 1));
          doomed.may_drop = 1;
          ready_at = $realtime + queue_cycles() * 2.0 * link_half_period;
        end
        spi_read(REG_OCCUPANCY, data);
      join
      if (data[21:16] != 0) continue;
      doomed.may_abort = 0;
      if (ready_at + 1500.0 - 4150.0 > $realtime) #(ready_at + 1500.0 - 4150.0 - $realtime);
      bench_armed = 0;
      spi_write(REG_CTRL, ctrl_shadow | (32'h1 << CTRL_LINK_RST));
      $display("full: LINK_RST in the channels of event %0d, dropped with no descriptor free", doomed.number);
      flush_links();
      trig_count = 0;
      wait_armed();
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
    // while the link clock's phase steps
    link_garbage[6] = 0;
    link_cycles(200);
    for (int k = 0; k < 10; k++) begin
      link_phase_step = 1.25;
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
    drain(1.0e6);
    #20000;
    check_counters();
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
    expect_register(7'h18, 0, "unused 0x18");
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

    // field widths
    spi_write(REG_LINK_TIMEOUT, 32'hFFFFFFFF);
    expect_register(REG_LINK_TIMEOUT, 32'h0000FFFF, "LINK_TIMEOUT width");
    spi_write(REG_TRUNC_ON, 32'hFFFFFFFF);
    expect_register(REG_TRUNC_ON, 32'h00001FFF, "TRUNC_ON width");
    spi_write(REG_TRUNC_OFF, 32'hFFFFFFFF);
    expect_register(REG_TRUNC_OFF, 32'h00001FFF, "TRUNC_OFF width");
    spi_write(REG_DESC_MIN, 32'hFFFFFFFF);
    expect_register(REG_DESC_MIN, 32'h0000003F, "DESC_MIN width");
    spi_write(REG_COEF_ADDR, 32'hFFFFFFFF);
    expect_register(REG_COEF_ADDR, 32'h000001FF, "COEF_ADDR width");
    spi_write(REG_CTRL, 32'hFFFCFEAA);
    expect_register(REG_CTRL, 32'h000000AA, "CTRL width");
    spi_write(REG_CTRL, 32'h00000155);
    expect_register(REG_CTRL, 32'h00000155, "CTRL");
    write_ctrl(CTRL_RESET);
    configure(2048, 3072, 2048, 4);

    // read-only and unused addresses
    spi_write(REG_ID, 32'h12345678);
    spi_write(REG_STATUS, 32'hFFFFFFFF);
    for (int a = REG_EVENTS; a <= REG_CYCLES_MAX; a++) spi_write(a, 32'hFFFFFFFF);
    spi_write(REG_LINK_ERRORS + 3, 32'h00FFFFFF);
    spi_write(7'h20, 32'hFFFFFFFF);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    for (int a = REG_EVENTS; a <= REG_TRIG_REFUSED; a++) expect_register(a, 0, $sformatf("register %h after a write", a));
    expect_register(REG_CYCLES_MAX, 0, "CYCLES_MAX after a write");
    expect_register(REG_OCCUPANCY, {10'b0, 6'(desc_entries), 16'b0}, "OCCUPANCY after a write");
    expect_register(REG_LINK_ERRORS + 3, 0, "LINK_ERRORS after a write");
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

    // coefficients: load, fetch, wrap of COEF_ADDR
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
    #((queue_cycles() + 1) * 2.0 * link_half_period + 600.0 - 4000.0);
    spi_write(REG_COEF_DATA, coef_shadow[address]);
    spi_read(REG_STATUS, data);
    if (!data[STATUS_COEF_BUSY]) fail("STATUS.COEF_BUSY low for a write while the pipeline reads channels");
    spi_read(REG_STATUS, data);
    if (data[STATUS_COEF_BUSY]) fail("STATUS.COEF_BUSY still high 8 us after a write");
    drain(1.0e6);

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

  localparam int MIN_DISARMED = 19;

  // a register reset with lnk_frame high from 8 link cycles before the write until RESET_BUSY falls
  task automatic flooded_register_reset(int bit_number);
    logic [31:0] data;
    logic [31:0] refused_before;
    int polls;
    int high_cycles;
    int edges_before;
    int flood_edges;
    int disarmed;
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
    // and the link side sees the core ready. That is 18 link and 2 core cycles, over 19 link cycles.
    disarmed = flood_edges - int'(refused_count - refused_before) - 6 - (wild_seen - 1);
    $display("register reset: link side disarmed for at least %0d of %0d flood cycles", disarmed, flood_edges);
    if (disarmed < MIN_DISARMED)
      fail($sformatf("link side disarmed for at most %0d link cycles in a register reset, expected %0d or more",
                     disarmed, MIN_DISARMED));
  endtask

  task automatic test_resets();
    dcc_event ev;
    dcc_event doomed;
    logic [31:0] data;
    logic [127:0] bits_in;
    bit counted;
    start_run(COEF_RANDOM);
    link_errors_exact = 0;
    check_cycles = 0;

    // rst_n in mid-traffic, with every configuration register away from its reset value
    configure(400, 3000, 1000, 5);
    write_ctrl(CTRL_RESET & ~32'h100);
    spi_write(REG_COEF_ADDR, 77);
    run_traffic(4, 401, traffic(60, 5, 30, 30));
    plain_event(ev, traffic(60, 5, 30, 30));
    wait_ready(ev);
    #1500;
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
    #((PACKET_WORDS * 8 + 10) * 2.0 * link_half_period + 1600.0 - 4000.0);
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
    wait (receiving === 1'b1);
    #3000;
    spi_write(REG_CTRL, ctrl_shadow | (32'h1 << CTRL_CORE_RST));
    spi_read(REG_STATUS, data);
    spi_read(REG_STATUS, data);
    if (data[STATUS_RESET_BUSY]) fail("RESET_BUSY stays high after CORE_RST");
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
    run_traffic(3, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    flooded_register_reset(CTRL_CORE_RST);
    drain(1.0e6);
    run_traffic(2, 401, traffic(60, 5, 30, 30));
    drain(1.0e6);
    check_counters();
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
    run_traffic(2, 401, traffic(20, 5, 30, 30));
    wait (receiving === 1'b1);
    cut_allowed = 1;
    expect_reset_losses();
    bench_armed = 0;
    spi_write(REG_CTRL, ctrl_shadow | (32'h3 << CTRL_LINK_RST));
    after_step(1, 1);
    check_counters();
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
    lnk_frame = 0;
    in_shift = 0;
    #100;
    start_run(COEF_RANDOM);
    run_traffic(5, 401, traffic(50, 10, 30, 30));
    drain(1.0e6);
    #5000;
    check_counters();
  endtask

  bit bench_started;
  bit test_known;
  string test_names [10] = '{"workload", "mixed", "truncation", "full", "links", "cm_missing", "spi", "resets", "reset_min", "shift"};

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

endmodule
