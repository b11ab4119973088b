module packer_compare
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
  input  logic [1:0]       adm_result,
  input  logic [11:0]      adm_base,
  input  logic             adm_req,
  input  logic [1:0]       alloc_count,
  input  logic             wr_en,
  input  logic [11:0]      wr_addr,
  input  logic [63:0]      wr_data,
  input  logic             done,
  input  logic [7:0]       done_length,
  input  logic [3:0]       done_flags,
  input  logic [11:0]      done_number,
  input  logic [9:0]       cycles_max,
  input  logic             kill,
  input  logic             word_valid,
  input  logic             sp1_pending,
  input  logic             sp1_go,
  input  logic             s1_first,
  input  logic             flush_pending,
  input  logic             crc_select,
  input  logic             start_admit,
  input  logic             event_open,
  input  logic             event_busy,
  input  logic             seq_hold,
  input  logic             dp_clear
);

  // release 2.0 packer on the same inputs
  logic        release_adm_req;
  logic [1:0]  release_alloc_count;
  logic        release_wr_en;
  logic [11:0] release_wr_addr;
  logic [63:0] release_wr_data;
  logic        release_done;
  logic [7:0]  release_done_length;
  logic [3:0]  release_done_flags;
  logic [11:0] release_done_number;
  logic [9:0]  release_cycles_max;

  packer_2_0 u_release (
    .clk(clk),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .clear(clear),
    .stats_clear(stats_clear),
    .ev_start(ev_start),
    .ev_number(ev_number),
    .ev_time(ev_time),
    .ev_link_status(ev_link_status),
    .ev_link_header(ev_link_header),
    .ev_abort(ev_abort),
    .zs_valid(zs_valid),
    .zs_link(zs_link),
    .zs_channel(zs_channel),
    .zs_keep(zs_keep),
    .zs_bits(zs_bits),
    .zs_length(zs_length),
    .adm_req(release_adm_req),
    .adm_result(adm_result),
    .adm_base(adm_base),
    .alloc_count(release_alloc_count),
    .wr_en(release_wr_en),
    .wr_addr(release_wr_addr),
    .wr_data(release_wr_data),
    .done(release_done),
    .done_length(release_done_length),
    .done_flags(release_done_flags),
    .done_number(release_done_number),
    .cycles_max(release_cycles_max)
  );

  // comparison
  int mismatches = 0;
  int writes = 0;
  int unknown_writes = 0;

  function automatic void mismatch(string name, logic [63:0] value, logic [63:0] release_value);
    mismatches++;
    if (mismatches <= 10) begin
      $display("PACKER MISMATCH at %0.3f ns: %s is %0h, release 2.0 gives %0h", $realtime, name, value,
        release_value);
    end
  endfunction

  // half a cycle after the edge, adm_req and alloc_count have settled too
  always @(negedge clk) begin
    if (wr_en !== release_wr_en) mismatch("wr_en", 64'(wr_en), 64'(release_wr_en));
    if (wr_en === 1'b1) begin
      writes++;
      if ($isunknown({wr_addr, wr_data})) unknown_writes++;
      if (wr_addr !== release_wr_addr) mismatch("wr_addr", 64'(wr_addr), 64'(release_wr_addr));
      if (wr_data !== release_wr_data) mismatch("wr_data", wr_data, release_wr_data);
    end

    if (done !== release_done) mismatch("done", 64'(done), 64'(release_done));
    if (done === 1'b1) begin
      if (done_length !== release_done_length) mismatch("done_length", 64'(done_length), 64'(release_done_length));
      if (done_flags !== release_done_flags) mismatch("done_flags", 64'(done_flags), 64'(release_done_flags));
      if (done_number !== release_done_number) mismatch("done_number", 64'(done_number), 64'(release_done_number));
    end

    if (adm_req !== release_adm_req) mismatch("adm_req", 64'(adm_req), 64'(release_adm_req));
    if (alloc_count !== release_alloc_count) mismatch("alloc_count", 64'(alloc_count), 64'(release_alloc_count));
    if (cycles_max !== release_cycles_max) mismatch("cycles_max", 64'(cycles_max), 64'(release_cycles_max));
  end

  // cases of the new packer's inputs and state
  int kills = 0;
  int kill_word = 0;
  int kill_sp1 = 0;
  int clear_word = 0;
  int clear_sp1 = 0;
  int first_after_sp1 = 0;
  int word_before_sp1 = 0;
  int spill_flush = 0;
  int parity_change = 0;
  int truncated = 0;
  int link_reset = 0;
  int core_reset = 0;
  int reset = 0;

  logic updated = 1'b0;
  logic update_select;
  logic sp1_go_before = 1'b0;
  logic seq_hold_before = 1'b0;
  logic dp_clear_before = 1'b0;
  logic busy = 1'b0;

  always @(negedge clk) begin
    if (kill === 1'b1) kills++;
    if (kill === 1'b1 && word_valid === 1'b1) kill_word++;
    if (kill === 1'b1 && sp1_go === 1'b1) kill_sp1++;
    if (clear === 1'b1 && word_valid === 1'b1) clear_word++;
    if (clear === 1'b1 && sp1_go === 1'b1) clear_sp1++;

    // a link's first channel reaches s1 at least one cycle before the previous link's SP1
    // goes, so the first count stays 0, and its first data word taken while that SP1 still
    // waits is the case in which both CRC states are open
    if (s1_first === 1'b1 && sp1_go_before === 1'b1) first_after_sp1++;
    if (word_valid === 1'b1 && sp1_pending === 1'b1) word_before_sp1++;

    if (flush_pending === 1'b1) spill_flush++;

    if (word_valid === 1'b1 || sp1_go === 1'b1) begin
      if (updated && crc_select !== update_select) parity_change++;
      updated = 1'b1;
      update_select = crc_select;
    end

    if (start_admit === 1'b1 && adm_result === ADM_TRUNCATED) truncated++;

    // the sequencer's hold starts every register reset and rises with dp_clear for CORE_RST,
    // but rst_n sets it too
    if (seq_hold === 1'b1 && seq_hold_before === 1'b0 && dp_clear !== 1'b1 && rst_n === 1'b1 && busy) link_reset++;
    if (dp_clear === 1'b1 && dp_clear_before === 1'b0 && busy) core_reset++;

    sp1_go_before = sp1_go === 1'b1;
    seq_hold_before = seq_hold === 1'b1;
    dp_clear_before = dp_clear === 1'b1;
    busy = event_open === 1'b1 || event_busy === 1'b1;
  end

  always @(negedge rst_n) begin
    if (busy) reset++;
  end

  final begin
    $display("PACKER COMPARE writes %0d unknown %0d mismatches %0d", writes, unknown_writes, mismatches);
    $write("PACKER CASES kill %0d kill_word %0d kill_sp1 %0d clear_word %0d clear_sp1 %0d", kills, kill_word,
      kill_sp1, clear_word, clear_sp1);
    $write(" first_after_sp1 %0d word_before_sp1 %0d spill_flush %0d parity_change %0d", first_after_sp1,
      word_before_sp1, spill_flush, parity_change);
    $display(" truncated %0d link_reset %0d core_reset %0d reset %0d", truncated, link_reset, core_reset, reset);
  end

endmodule

// beside u_pack, where the register-bit reset sequence can be seen too
bind dcc_core packer_compare u_packer_compare (
  .clk(u_pack.clk),
  .scan_en(u_pack.scan_en),
  .rst_n(u_pack.rst_n),
  .clear(u_pack.clear),
  .stats_clear(u_pack.stats_clear),
  .ev_start(u_pack.ev_start),
  .ev_number(u_pack.ev_number),
  .ev_time(u_pack.ev_time),
  .ev_link_status(u_pack.ev_link_status),
  .ev_link_header(u_pack.ev_link_header),
  .ev_abort(u_pack.ev_abort),
  .zs_valid(u_pack.zs_valid),
  .zs_link(u_pack.zs_link),
  .zs_channel(u_pack.zs_channel),
  .zs_keep(u_pack.zs_keep),
  .zs_bits(u_pack.zs_bits),
  .zs_length(u_pack.zs_length),
  .adm_result(u_pack.adm_result),
  .adm_base(u_pack.adm_base),
  .adm_req(u_pack.adm_req),
  .alloc_count(u_pack.alloc_count),
  .wr_en(u_pack.wr_en),
  .wr_addr(u_pack.wr_addr),
  .wr_data(u_pack.wr_data),
  .done(u_pack.done),
  .done_length(u_pack.done_length),
  .done_flags(u_pack.done_flags),
  .done_number(u_pack.done_number),
  .cycles_max(u_pack.cycles_max),
  .kill(u_pack.kill),
  .word_valid(u_pack.word_valid),
  .sp1_pending(u_pack.sp1_pending),
  .sp1_go(u_pack.sp1_go),
  .s1_first(u_pack.s1_first),
  .flush_pending(u_pack.flush_pending),
  .crc_select(u_pack.crc_select),
  .start_admit(u_pack.start_admit),
  .event_open(u_pack.event_open),
  .event_busy(u_pack.event_busy),
  .seq_hold(u_rstseq.seq_hold),
  .dp_clear(u_rstseq.dp_clear)
);
