module dcc_core
  import dcc_pkg::*;
#(
  parameter int DESC_ENTRIES = 48
) (
  input  logic        clk_core,
  input  logic        lnk_clk,
  input  logic        spi_sclk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] lnk_d,
  input  logic        lnk_frame,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic [15:0] out_d,
  output logic        out_frame,
  output logic        out_busy,
  output logic        out_clk,
  output logic        spi_miso,
  output logic        spi_miso_oe
);

  // clocks and resets
  logic [3:0] clk_core_g;
  logic [3:0] clk_link_g;
  logic [3:0] clk_spi_g;
  logic [3:0] group_enable;
  logic       core_rst_n;
  logic       link_rst_n;
  logic       link_config_rst_n;
  logic       spi_rst_n;
  logic       spi_frame_rst_n;
  logic       out_phase;

  // register-bit reset sequence
  logic       link_hold;
  logic       seq_hold;
  logic       read_clear;
  logic       dp_clear;
  logic       core_ready;
  logic       reset_busy;
  logic [3:0] fill_zero;

  // configuration
  logic [7:0]  cfg_link_en;
  logic        cfg_cm_group4;
  logic [15:0] cfg_link_timeout;
  logic        cfg_timeout_toggle;
  logic [12:0] cfg_trunc_on;
  logic [12:0] cfg_trunc_off;
  logic [5:0]  cfg_desc_min;
  logic        req_link_reset;
  logic        req_core_reset;

  // trigger and link side
  logic        armed;
  logic        trig_accept;
  logic [5:0][11:0] slot_numbers;
  logic [5:0]  slot_expired;
  logic        refused_toggle;
  logic [7:0]  can_accept;
  logic [7:0]  aligned;
  logic [7:0]  discard_toggle;
  logic [7:0]  align_loss_toggle;
  logic [7:0]  wr_req;
  logic [7:0][7:0]  wr_addr;
  logic [7:0][31:0] wr_data;
  logic [7:0]  wr_last;
  logic [7:0]  wr_ack;
  logic [7:0][2:0] occupied;

  // staging read side
  logic [7:0]  slot_ready;
  logic [7:0]  slot_free;
  logic [3:0]  stage_rd_en;
  logic [8:0]  stage_rd_addr;
  logic [3:0][31:0] stage_rd_data;

  // staging macros
  logic [3:0]       stage_a_men;
  logic [3:0]       stage_a_wen;
  logic [3:0][8:0]  stage_a_addr;
  logic [3:0][31:0] stage_a_din;
  logic [3:0]       stage_b_men;
  logic [3:0]       stage_b_ren;
  logic [3:0][8:0]  stage_b_addr;
  logic [3:0][31:0] stage_b_dout;

  // event stream into the packer
  logic        ev_start;
  logic [11:0] ev_number;
  logic [15:0] ev_time;
  logic [7:0][2:0]  ev_link_status;
  logic [7:0][31:0] ev_link_header;
  logic        ev_abort;
  logic [7:0]  bad_slot;
  logic        coef_rd_en;
  logic [8:0]  coef_rd_addr;
  logic [7:0][1:0][9:0] cm_values;
  logic [7:0]  cm_usable;
  logic        cm_load;
  logic [7:0][9:0] cm_mean;
  logic        ch_valid;
  logic [2:0]  ch_link;
  logic [5:0]  ch_channel;
  logic [31:0] ch_word;
  logic        ch_usable;
  logic        zs_valid;
  logic [2:0]  zs_link;
  logic [5:0]  zs_channel;
  logic        zs_keep;
  logic [31:0] zs_bits;
  logic [5:0]  zs_length;

  // coefficient access
  logic        coef_req;
  logic        coef_write;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_done;
  logic [31:0] coef_rdata;
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [8:0]  coef_maddr;
  logic [31:0] coef_din;
  logic [31:0] coef_dout;

  // event buffer
  logic [3:0]       bank_men;
  logic [3:0]       bank_wen;
  logic [3:0]       bank_ren;
  logic [3:0][9:0]  bank_addr;
  logic [3:0][63:0] bank_din;
  logic [3:0][63:0] bank_dout;
  logic        adm_req;
  logic [1:0]  adm_result;
  logic [11:0] adm_base;
  logic [1:0]  alloc_count;
  logic        pk_wr_en;
  logic [11:0] pk_wr_addr;
  logic [63:0] pk_wr_data;
  logic        pk_done;
  logic [7:0]  pk_length;
  logic [3:0]  pk_flags;
  logic [11:0] pk_number;
  logic        stats_clear;
  logic [9:0]  cycles_max;
  logic        desc_valid;
  logic [11:0] desc_base;
  logic [7:0]  desc_length;
  logic [11:0] desc_number;
  logic [3:0]  desc_flags;
  logic        desc_pop;
  logic        fr_rd_req;
  logic [11:0] fr_rd_addr;
  logic        fr_rd_valid;
  logic [63:0] fr_rd_data;
  logic        truncating;
  logic [12:0] occupancy;
  logic [5:0]  free_desc;
  logic        ev_stored;
  logic        ev_dropped;
  logic        ev_truncated;

  // memory self-test
  logic        req_bist;
  logic        bist_accept;
  logic        bist_busy;
  logic        bist_run;
  logic        bist_window;
  logic        bist_finish;
  logic        bist_done;
  logic [16:0] bist_cycles;
  logic [8:0]  bist_fail;
  logic [8:0]  cfg_bist_select;
  logic [9:0]  cfg_bist_first;
  logic [9:0]  cfg_bist_last;
  logic        cfg_diag_enable;
  logic [9:0]  cfg_diag_address;
  logic [2:0]  cfg_diag_element;
  logic [2:0]  cfg_diag_background;
  logic [3:0]  cfg_diag_macro;
  logic [5:0]  cfg_diag_bit;
  logic        op_enable;
  logic        op_valid;
  logic        op_write;
  logic [9:0]  op_address;
  logic [2:0]  op_background;
  logic        op_invert;
  logic        op_flip;
  logic [3:0]  stage_bist_en;
  logic [3:0]  stage_bist_men;
  logic [3:0]  stage_bist_wen;
  logic [3:0]  stage_bist_ren;
  logic [3:0][8:0]  stage_bist_addr;
  logic [3:0][31:0] stage_bist_din;
  logic [3:0]  stage_capture;
  logic        coef_bist_en;
  logic        coef_bist_men;
  logic        coef_bist_wen;
  logic        coef_bist_ren;
  logic [8:0]  coef_bist_addr;
  logic [31:0] coef_bist_din;
  logic        coef_capture_unused;
  logic [3:0]  bank_bist_en;
  logic [3:0]  bank_bist_men;
  logic [1:0]  bank_bist_wen;
  logic [1:0]  bank_bist_ren;
  logic [1:0][9:0]  bank_bist_addr;
  logic [1:0][63:0] bank_bist_din;
  logic [1:0]  bank_capture;
  logic [3:0][63:0] bank_q;

  // spi to registers
  logic        spi_req_toggle;
  logic        spi_req_read;
  logic [6:0]  spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_ack_toggle;
  logic [31:0] spi_rdata;

  test_ctrl u_test (
    .test_mode(test_mode),
    .scan_en(scan_en),
    .phase({lnk_d[3], lnk_d[1]}),
    .group_enable(group_enable)
  );

  clk_rst u_clk_rst (
    .clk_core_pin(clk_core),
    .lnk_clk_pin(lnk_clk),
    .spi_sclk_pin(spi_sclk),
    .rst_n_pin(rst_n),
    .spi_cs_n(spi_cs_n),
    .test_mode(test_mode),
    .group_enable(group_enable),
    .link_hold(link_hold),
    .clk_core_g(clk_core_g),
    .clk_link_g(clk_link_g),
    .clk_spi_g(clk_spi_g),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .link_config_rst_n(link_config_rst_n),
    .spi_rst_n(spi_rst_n),
    .spi_frame_rst_n(spi_frame_rst_n),
    .out_phase(out_phase),
    .out_clk_pin(out_clk)
  );

  reset_seq u_rstseq (
    .clk(clk_core_g[2]),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .req_link_reset(req_link_reset),
    .req_core_reset(req_core_reset),
    .req_bist(req_bist),
    .bist_finish(bist_finish),
    .link_rst_n(link_rst_n),
    .armed(armed),
    .fill_zero(fill_zero),
    .link_hold(link_hold),
    .seq_hold(seq_hold),
    .read_clear(read_clear),
    .dp_clear(dp_clear),
    .core_ready(core_ready),
    .reset_busy(reset_busy),
    .bist_accept(bist_accept),
    .bist_busy(bist_busy),
    .bist_run(bist_run),
    .bist_window(bist_window)
  );

  // link side
  trig_ctl u_trig (
    .clk(clk_link_g[0]),
    .scan_en(scan_en),
    .rst_n(link_rst_n),
    .config_rst_n(link_config_rst_n),
    .frame_pin(lnk_frame),
    .core_ready(core_ready),
    .timeout_word(cfg_link_timeout),
    .timeout_toggle(cfg_timeout_toggle),
    .can_accept(can_accept),
    .armed(armed),
    .accept(trig_accept),
    .slot_numbers(slot_numbers),
    .slot_expired(slot_expired),
    .refused_toggle(refused_toggle)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    link_rx #(
      .LINK(link)
    ) u_link (
      .clk(clk_link_g[link / 2]),
      .scan_en(scan_en),
      .rst_n(link_rst_n),
      .nibble_pin(lnk_d[4 * link + 3 -: 4]),
      .enable_cfg(cfg_link_en[link]),
      .accept(trig_accept),
      .slot_numbers(slot_numbers),
      .slot_expired(slot_expired),
      .occupied(occupied[link]),
      .can_accept(can_accept[link]),
      .wr_req(wr_req[link]),
      .wr_addr(wr_addr[link]),
      .wr_data(wr_data[link]),
      .wr_last(wr_last[link]),
      .wr_ack(wr_ack[link]),
      .aligned(aligned[link]),
      .discard_toggle(discard_toggle[link]),
      .align_loss_toggle(align_loss_toggle[link])
    );
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_stage
    stage_ctl u_stage_ctl (
      .link_clk(clk_link_g[pair]),
      .link_rst_n(link_rst_n),
      .wr_req(wr_req[2 * pair + 1 -: 2]),
      .wr_addr(wr_addr[2 * pair + 1 -: 2]),
      .wr_data(wr_data[2 * pair + 1 -: 2]),
      .wr_last(wr_last[2 * pair + 1 -: 2]),
      .wr_ack(wr_ack[2 * pair + 1 -: 2]),
      .occupied(occupied[2 * pair + 1 -: 2]),
      .core_clk(clk_core_g[pair]),
      .scan_en(scan_en),
      .core_rst_n(core_rst_n),
      .read_clear(read_clear),
      .rd_en(stage_rd_en[pair]),
      .rd_addr(stage_rd_addr),
      .rd_data(stage_rd_data[pair]),
      .slot_ready(slot_ready[2 * pair + 1 -: 2]),
      .slot_free(slot_free[2 * pair + 1 -: 2]),
      .fill_zero(fill_zero[pair]),
      .a_men(stage_a_men[pair]),
      .a_wen(stage_a_wen[pair]),
      .a_addr(stage_a_addr[pair]),
      .a_din(stage_a_din[pair]),
      .b_men(stage_b_men[pair]),
      .b_ren(stage_b_ren[pair]),
      .b_addr(stage_b_addr[pair]),
      .b_dout(stage_b_dout[pair]),
      .bist_capture(stage_capture[pair])
    );
  end

  // staging macros, two links each
  sram_2p_512x32 u_stage0 (.rst_n(core_rst_n), .a_clk(clk_link_g[0]), .a_men(stage_a_men[0]), .a_wen(stage_a_wen[0]), .a_addr(stage_a_addr[0]), .a_din(stage_a_din[0]), .b_clk(clk_core_g[0]), .b_men(stage_b_men[0]), .b_ren(stage_b_ren[0]), .b_addr(stage_b_addr[0]), .b_dout(stage_b_dout[0]), .bist_en(stage_bist_en[0]), .bist_men(stage_bist_men[0]), .bist_wen(stage_bist_wen[0]), .bist_ren(stage_bist_ren[0]), .bist_addr(stage_bist_addr[0]), .bist_din(stage_bist_din[0]));
  sram_2p_512x32 u_stage1 (.rst_n(core_rst_n), .a_clk(clk_link_g[1]), .a_men(stage_a_men[1]), .a_wen(stage_a_wen[1]), .a_addr(stage_a_addr[1]), .a_din(stage_a_din[1]), .b_clk(clk_core_g[1]), .b_men(stage_b_men[1]), .b_ren(stage_b_ren[1]), .b_addr(stage_b_addr[1]), .b_dout(stage_b_dout[1]), .bist_en(stage_bist_en[1]), .bist_men(stage_bist_men[1]), .bist_wen(stage_bist_wen[1]), .bist_ren(stage_bist_ren[1]), .bist_addr(stage_bist_addr[1]), .bist_din(stage_bist_din[1]));
  sram_2p_512x32 u_stage2 (.rst_n(core_rst_n), .a_clk(clk_link_g[2]), .a_men(stage_a_men[2]), .a_wen(stage_a_wen[2]), .a_addr(stage_a_addr[2]), .a_din(stage_a_din[2]), .b_clk(clk_core_g[2]), .b_men(stage_b_men[2]), .b_ren(stage_b_ren[2]), .b_addr(stage_b_addr[2]), .b_dout(stage_b_dout[2]), .bist_en(stage_bist_en[2]), .bist_men(stage_bist_men[2]), .bist_wen(stage_bist_wen[2]), .bist_ren(stage_bist_ren[2]), .bist_addr(stage_bist_addr[2]), .bist_din(stage_bist_din[2]));
  sram_2p_512x32 u_stage3 (.rst_n(core_rst_n), .a_clk(clk_link_g[3]), .a_men(stage_a_men[3]), .a_wen(stage_a_wen[3]), .a_addr(stage_a_addr[3]), .a_din(stage_a_din[3]), .b_clk(clk_core_g[3]), .b_men(stage_b_men[3]), .b_ren(stage_b_ren[3]), .b_addr(stage_b_addr[3]), .b_dout(stage_b_dout[3]), .bist_en(stage_bist_en[3]), .bist_men(stage_bist_men[3]), .bist_wen(stage_bist_wen[3]), .bist_ren(stage_bist_ren[3]), .bist_addr(stage_bist_addr[3]), .bist_din(stage_bist_din[3]));

  // core pipeline
  event_seq u_seq (
    .clk(clk_core_g[2]),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .hold(seq_hold),
    .read_clear(read_clear),
    .slot_ready(slot_ready),
    .slot_free(slot_free),
    .rd_en(stage_rd_en),
    .rd_addr(stage_rd_addr),
    .rd_data(stage_rd_data),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .ev_start(ev_start),
    .ev_number(ev_number),
    .ev_time(ev_time),
    .ev_link_status(ev_link_status),
    .ev_link_header(ev_link_header),
    .ev_abort(ev_abort),
    .bad_slot(bad_slot),
    .cm_values(cm_values),
    .cm_usable(cm_usable),
    .cm_load(cm_load),
    .ch_valid(ch_valid),
    .ch_link(ch_link),
    .ch_channel(ch_channel),
    .ch_word(ch_word),
    .ch_usable(ch_usable)
  );

  cm_avg u_cm (
    .clk(clk_core_g[2]),
    .rst_n(core_rst_n),
    .clear(dp_clear),
    .group4(cfg_cm_group4),
    .cm_values(cm_values),
    .cm_usable(cm_usable),
    .cm_load(cm_load),
    .cm_mean(cm_mean)
  );

  zs_pipe u_zs (
    .clk(clk_core_g[2]),
    .rst_n(core_rst_n),
    .clear(dp_clear),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .cm_mean(cm_mean),
    .ch_valid(ch_valid),
    .ch_link(ch_link),
    .ch_channel(ch_channel),
    .ch_word(ch_word),
    .ch_usable(ch_usable),
    .zs_valid(zs_valid),
    .zs_link(zs_link),
    .zs_channel(zs_channel),
    .zs_keep(zs_keep),
    .zs_bits(zs_bits),
    .zs_length(zs_length),
    .coef_req(coef_req),
    .coef_hold(bist_run),
    .coef_write(coef_write),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .mem_men(coef_men),
    .mem_wen(coef_wen),
    .mem_ren(coef_ren),
    .mem_addr(coef_maddr),
    .mem_din(coef_din),
    .mem_dout(coef_dout)
  );

  sram_1p_512x32 u_coef (.clk(clk_core_g[2]), .rst_n(core_rst_n), .men(coef_men), .wen(coef_wen), .ren(coef_ren), .addr(coef_maddr), .din(coef_din), .dout(coef_dout), .bist_en(coef_bist_en), .bist_men(coef_bist_men), .bist_wen(coef_bist_wen), .bist_ren(coef_bist_ren), .bist_addr(coef_bist_addr), .bist_din(coef_bist_din));

  packer u_pack (
    .clk(clk_core_g[3]),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .clear(dp_clear),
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
    .adm_req(adm_req),
    .adm_result(adm_result),
    .adm_base(adm_base),
    .alloc_count(alloc_count),
    .wr_en(pk_wr_en),
    .wr_addr(pk_wr_addr),
    .wr_data(pk_wr_data),
    .done(pk_done),
    .done_length(pk_length),
    .done_flags(pk_flags),
    .done_number(pk_number),
    .cycles_max(cycles_max)
  );

  evbuf #(
    .DESC_ENTRIES(DESC_ENTRIES)
  ) u_evbuf (
    .clk(clk_core_g[3]),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .clear(dp_clear),
    .trunc_on(cfg_trunc_on),
    .trunc_off(cfg_trunc_off),
    .desc_min(cfg_desc_min),
    .adm_req(adm_req),
    .adm_result(adm_result),
    .adm_base(adm_base),
    .alloc_count(alloc_count),
    .wr_en(pk_wr_en),
    .wr_addr(pk_wr_addr),
    .wr_data(pk_wr_data),
    .done(pk_done),
    .done_length(pk_length),
    .done_flags(pk_flags),
    .done_number(pk_number),
    .desc_valid(desc_valid),
    .desc_base(desc_base),
    .desc_length(desc_length),
    .desc_number(desc_number),
    .desc_flags(desc_flags),
    .desc_pop(desc_pop),
    .rd_req(fr_rd_req),
    .rd_addr(fr_rd_addr),
    .rd_valid(fr_rd_valid),
    .rd_data(fr_rd_data),
    .truncating(truncating),
    .occupancy(occupancy),
    .free_desc(free_desc),
    .ev_stored(ev_stored),
    .ev_dropped(ev_dropped),
    .ev_truncated(ev_truncated),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_din(bank_din),
    .bank_dout(bank_dout),
    .bist_capture({bank_capture[1], bank_capture[1], bank_capture[0], bank_capture[0]}),
    .bank_q(bank_q)
  );

  // event-buffer banks, interleaved on the two lowest word-address bits
  sram_1p_1024x64 u_bank0 (.clk(clk_core_g[3]), .rst_n(core_rst_n), .men(bank_men[0]), .wen(bank_wen[0]), .ren(bank_ren[0]), .addr(bank_addr[0]), .din(bank_din[0]), .dout(bank_dout[0]), .bist_en(bank_bist_en[0]), .bist_men(bank_bist_men[0]), .bist_wen(bank_bist_wen[0]), .bist_ren(bank_bist_ren[0]), .bist_addr(bank_bist_addr[0]), .bist_din(bank_bist_din[0]));
  sram_1p_1024x64 u_bank1 (.clk(clk_core_g[3]), .rst_n(core_rst_n), .men(bank_men[1]), .wen(bank_wen[1]), .ren(bank_ren[1]), .addr(bank_addr[1]), .din(bank_din[1]), .dout(bank_dout[1]), .bist_en(bank_bist_en[1]), .bist_men(bank_bist_men[1]), .bist_wen(bank_bist_wen[0]), .bist_ren(bank_bist_ren[0]), .bist_addr(bank_bist_addr[0]), .bist_din(bank_bist_din[0]));
  sram_1p_1024x64 u_bank2 (.clk(clk_core_g[3]), .rst_n(core_rst_n), .men(bank_men[2]), .wen(bank_wen[2]), .ren(bank_ren[2]), .addr(bank_addr[2]), .din(bank_din[2]), .dout(bank_dout[2]), .bist_en(bank_bist_en[2]), .bist_men(bank_bist_men[2]), .bist_wen(bank_bist_wen[1]), .bist_ren(bank_bist_ren[1]), .bist_addr(bank_bist_addr[1]), .bist_din(bank_bist_din[1]));
  sram_1p_1024x64 u_bank3 (.clk(clk_core_g[3]), .rst_n(core_rst_n), .men(bank_men[3]), .wen(bank_wen[3]), .ren(bank_ren[3]), .addr(bank_addr[3]), .din(bank_din[3]), .dout(bank_dout[3]), .bist_en(bank_bist_en[3]), .bist_men(bank_bist_men[3]), .bist_wen(bank_bist_wen[1]), .bist_ren(bank_bist_ren[1]), .bist_addr(bank_bist_addr[1]), .bist_din(bank_bist_din[1]));

  framer u_framer (
    .clk(clk_core_g[3]),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .clear(dp_clear),
    .out_phase(out_phase),
    .truncating(truncating),
    .desc_valid(desc_valid),
    .desc_base(desc_base),
    .desc_length(desc_length),
    .desc_number(desc_number),
    .desc_flags(desc_flags),
    .desc_pop(desc_pop),
    .rd_req(fr_rd_req),
    .rd_addr(fr_rd_addr),
    .rd_valid(fr_rd_valid),
    .rd_data(fr_rd_data),
    .out_d(out_d),
    .out_frame(out_frame),
    .out_busy(out_busy)
  );

  // memory self-test: the controller's operation register, then a register at
  // each group's macro pins
  mbist_ctl u_mbist (
    .clk(clk_core_g[2]),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .window(bist_window),
    .clear(bist_accept),
    .first(cfg_bist_first),
    .last(cfg_bist_last),
    .diag_enable(cfg_diag_enable),
    .diag_address(cfg_diag_address),
    .diag_element(cfg_diag_element),
    .diag_background(cfg_diag_background),
    .finish(bist_finish),
    .done(bist_done),
    .cycles(bist_cycles),
    .op_enable(op_enable),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_address(op_address),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_flip(op_flip)
  );

  for (genvar pair = 0; pair < 4; pair++) begin : g_mbist_stage
    mbist_group #(
      .MACROS(1),
      .ADDRESS_BITS(9),
      .BITS(32),
      .FIRST_MACRO(pair)
    ) u_mbist_stage (
      .clk(clk_core_g[pair]),
      .scan_en(scan_en),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .clear(bist_accept),
      .select(cfg_bist_select[pair]),
      .diag_macro(cfg_diag_macro),
      .diag_bit(cfg_diag_bit),
      .op_enable(op_enable),
      .op_valid(op_valid),
      .op_write(op_write),
      .op_address(op_address),
      .op_background(op_background),
      .op_invert(op_invert),
      .op_flip(op_flip),
      .read_data(stage_rd_data[pair]),
      .bist_en(stage_bist_en[pair]),
      .bist_men(stage_bist_men[pair]),
      .bist_wen(stage_bist_wen[pair]),
      .bist_ren(stage_bist_ren[pair]),
      .bist_addr(stage_bist_addr[pair]),
      .bist_din(stage_bist_din[pair]),
      .capture(stage_capture[pair]),
      .fail(bist_fail[pair])
    );
  end

  mbist_group #(
    .MACROS(1),
    .ADDRESS_BITS(9),
    .BITS(32),
    .FIRST_MACRO(4)
  ) u_mbist_coef (
    .clk(clk_core_g[2]),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .clear(bist_accept),
    .select(cfg_bist_select[4]),
    .diag_macro(cfg_diag_macro),
    .diag_bit(cfg_diag_bit),
    .op_enable(op_enable),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_address(op_address),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_flip(op_flip),
    .read_data(coef_rdata),
    .bist_en(coef_bist_en),
    .bist_men(coef_bist_men),
    .bist_wen(coef_bist_wen),
    .bist_ren(coef_bist_ren),
    .bist_addr(coef_bist_addr),
    .bist_din(coef_bist_din),
    .capture(coef_capture_unused),
    .fail(bist_fail[4])
  );

  for (genvar pair = 0; pair < 2; pair++) begin : g_mbist_bank
    mbist_group #(
      .MACROS(2),
      .ADDRESS_BITS(10),
      .BITS(64),
      .FIRST_MACRO(5 + 2 * pair)
    ) u_mbist_bank (
      .clk(clk_core_g[3]),
      .scan_en(scan_en),
      .rst_n(core_rst_n),
      .test_mode(test_mode),
      .clear(bist_accept),
      .select(cfg_bist_select[6 + 2 * pair -: 2]),
      .diag_macro(cfg_diag_macro),
      .diag_bit(cfg_diag_bit),
      .op_enable(op_enable),
      .op_valid(op_valid),
      .op_write(op_write),
      .op_address(op_address),
      .op_background(op_background),
      .op_invert(op_invert),
      .op_flip(op_flip),
      .read_data(bank_q[2 * pair + 1 -: 2]),
      .bist_en(bank_bist_en[2 * pair + 1 -: 2]),
      .bist_men(bank_bist_men[2 * pair + 1 -: 2]),
      .bist_wen(bank_bist_wen[pair]),
      .bist_ren(bank_bist_ren[pair]),
      .bist_addr(bank_bist_addr[pair]),
      .bist_din(bank_bist_din[pair]),
      .capture(bank_capture[pair]),
      .fail(bist_fail[6 + 2 * pair -: 2])
    );
  end

  // control
  spi_slave u_spi (
    .clk(clk_spi_g[3]),
    .rst_n(spi_rst_n),
    .frame_rst_n(spi_frame_rst_n),
    .mosi(spi_mosi),
    .miso(spi_miso),
    .miso_oe(spi_miso_oe),
    .req_toggle(spi_req_toggle),
    .req_read(spi_req_read),
    .req_addr(spi_req_addr),
    .req_wdata(spi_req_wdata),
    .ack_toggle(spi_ack_toggle),
    .rdata(spi_rdata)
  );

  regfile #(
    .DESC_ENTRIES(DESC_ENTRIES)
  ) u_regs (
    .clk(clk_core_g[2]),
    .scan_en(scan_en),
    .rst_n(core_rst_n),
    .spi_req_toggle(spi_req_toggle),
    .spi_req_read(spi_req_read),
    .spi_req_addr(spi_req_addr),
    .spi_req_wdata(spi_req_wdata),
    .spi_ack_toggle(spi_ack_toggle),
    .spi_rdata(spi_rdata),
    .cfg_link_en(cfg_link_en),
    .cfg_cm_group4(cfg_cm_group4),
    .cfg_link_timeout(cfg_link_timeout),
    .cfg_timeout_toggle(cfg_timeout_toggle),
    .cfg_trunc_on(cfg_trunc_on),
    .cfg_trunc_off(cfg_trunc_off),
    .cfg_desc_min(cfg_desc_min),
    .req_link_reset(req_link_reset),
    .req_core_reset(req_core_reset),
    .req_bist(req_bist),
    .cfg_bist_select(cfg_bist_select),
    .cfg_bist_first(cfg_bist_first),
    .cfg_bist_last(cfg_bist_last),
    .cfg_diag_enable(cfg_diag_enable),
    .cfg_diag_address(cfg_diag_address),
    .cfg_diag_element(cfg_diag_element),
    .cfg_diag_background(cfg_diag_background),
    .cfg_diag_macro(cfg_diag_macro),
    .cfg_diag_bit(cfg_diag_bit),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_cycles(bist_cycles),
    .bist_fail(bist_fail),
    .stats_clear(stats_clear),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_done(coef_done),
    .coef_rdata(coef_rdata),
    .reset_busy(reset_busy),
    .armed(armed),
    .truncating(truncating),
    .aligned(aligned),
    .ev_stored(ev_stored),
    .ev_dropped(ev_dropped),
    .ev_truncated(ev_truncated),
    .refused_toggle(refused_toggle),
    .discard_toggle(discard_toggle),
    .align_loss_toggle(align_loss_toggle),
    .bad_slot(bad_slot),
    .occupancy(occupancy),
    .free_desc(free_desc),
    .cycles_max(cycles_max)
  );

endmodule
