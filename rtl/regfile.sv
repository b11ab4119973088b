module regfile
  import dcc_pkg::*;
#(
  parameter int DESC_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        spi_req_toggle,
  input  logic        spi_req_read,
  input  logic [6:0]  spi_req_addr,
  input  logic [31:0] spi_req_wdata,
  output logic        spi_ack_toggle,
  output logic [31:0] spi_rdata,
  output logic [7:0]  cfg_link_en,
  output logic        cfg_cm_group4,
  output logic [15:0] cfg_link_timeout,
  output logic        cfg_timeout_toggle,
  output logic [12:0] cfg_trunc_on,
  output logic [12:0] cfg_trunc_off,
  output logic [5:0]  cfg_desc_min,
  output logic        req_link_reset,
  output logic        req_core_reset,
  output logic        req_bist,
  output logic [8:0]  cfg_bist_select,
  output logic [9:0]  cfg_bist_first,
  output logic [9:0]  cfg_bist_last,
  output logic        cfg_diag_enable,
  output logic [9:0]  cfg_diag_address,
  output logic [2:0]  cfg_diag_element,
  output logic [2:0]  cfg_diag_background,
  output logic [3:0]  cfg_diag_macro,
  output logic [5:0]  cfg_diag_bit,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [16:0] bist_cycles,
  input  logic [8:0]  bist_fail,
  output logic        stats_clear,
  output logic        coef_req,
  output logic        coef_write,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_done,
  input  logic [31:0] coef_rdata,
  input  logic        reset_busy,
  input  logic        armed,
  input  logic        truncating,
  input  logic [7:0]  aligned,
  input  logic        ev_stored,
  input  logic        ev_dropped,
  input  logic        ev_truncated,
  input  logic        refused_toggle,
  input  logic [7:0]  discard_toggle,
  input  logic [7:0]  align_loss_toggle,
  input  logic [7:0]  bad_slot,
  input  logic [12:0] occupancy,
  input  logic [5:0]  free_desc,
  input  logic [9:0]  cycles_max
);

  localparam logic [5:0] DESC_MIN_RESET = 6'((3 * DESC_ENTRIES) / 4);

  logic        req_sync;
  logic        access;
  logic        write;
  logic        write_ctrl;
  logic        write_coef_data;
  logic        write_coef_fetch;
  logic        write_bist;
  logic [31:0] read_value;

  logic [8:0]  coef_address;
  logic [31:0] coef_fetched;
  logic        coef_busy;
  logic        fetch_waiting;
  logic        issue_fetch;

  logic        armed_sync;
  logic [7:0]  aligned_sync;
  logic        refused_sync;
  logic        refused_seen;
  logic [7:0]  discard_sync;
  logic [7:0]  discard_seen;
  logic [7:0]  loss_sync;
  logic [7:0]  loss_seen;
  logic        count_link;

  logic [31:0] events_count;
  logic [31:0] dropped_count;
  logic [31:0] truncated_count;
  logic [31:0] refused_count;
  logic [7:0][7:0] discard_count;
  logic [7:0][7:0] loss_count;
  logic [7:0][7:0] bad_count;
  logic        trunc_seen;
  logic        drop_seen;

  // request from the spi domain
  // the held words are stable from the toggle until the next request, so
  // they are used directly in the cycle in which the toggle is seen
  sync_bit u_sync_req (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(spi_req_toggle),
    .sync_out(req_sync)
  );

  assign access = req_sync != spi_ack_toggle;
  assign write = access && !spi_req_read;
  assign write_ctrl = write && (spi_req_addr == REG_CTRL);
  // the memory self-test registers, and the coefficient requests, are
  // ignored while a run is pending or on: the held request would otherwise
  // wait for the whole run and be overwritten by the next frame
  assign write_bist = write && !bist_busy;
  assign write_coef_data = write_bist && (spi_req_addr == REG_COEF_DATA);
  assign write_coef_fetch = write_bist && (spi_req_addr == REG_COEF_CMD) && spi_req_wdata[0];

  // statistics clear, in the cycle of the CTRL write
  assign stats_clear = write_ctrl && spi_req_wdata[18];

  // register gates
  // Each enable covers every load of the registers behind it, and the reset
  // too: a simulation that starts with rst_n already low sees no reset edge,
  // and gated flops then take their reset only on a clock edge. The counters
  // take access in place of stats_clear, which it covers, so that no held SPI
  // word reaches a gate enable.
  logic config_load;
  logic config_clk;
  logic counts_load;
  logic counts_clk;
  logic errors_load;
  logic errors_clk;

  assign config_load = access || issue_fetch || coef_done || !rst_n;
  assign counts_load = !rst_n || access || ev_stored || ev_dropped || ev_truncated || (count_link && (refused_sync != refused_seen));
  assign errors_load = !rst_n || access || (count_link && (discard_sync != discard_seen || loss_sync != loss_seen)) || (|bad_slot);

  clock_gate u_gate_config (
    .clk(clk),
    .enable(config_load),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  clock_gate u_gate_counts (
    .clk(clk),
    .enable(counts_load),
    .test_enable(scan_en),
    .gated_clk(counts_clk)
  );

  clock_gate u_gate_errors (
    .clk(clk),
    .enable(errors_load),
    .test_enable(scan_en),
    .gated_clk(errors_clk)
  );

  // answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ack_toggle <= 1'b0;
    end else begin
      spi_ack_toggle <= req_sync;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_rdata <= '0;
    end else if (access) begin
      spi_rdata <= read_value;
    end
  end

  // configuration
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_en <= 8'hFF;
      cfg_cm_group4 <= 1'b1;
    end else if (write_ctrl) begin
      cfg_link_en <= spi_req_wdata[7:0];
      cfg_cm_group4 <= spi_req_wdata[8];
    end
  end

  // the link side takes the held word once the toggle has passed its synchronizer
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_timeout <= 16'd2048;
      cfg_timeout_toggle <= 1'b0;
    end else if (write && (spi_req_addr == REG_LINK_TIMEOUT)) begin
      cfg_link_timeout <= spi_req_wdata[15:0];
      cfg_timeout_toggle <= !cfg_timeout_toggle;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_trunc_on <= 13'd3072;
    end else if (write && (spi_req_addr == REG_TRUNC_ON)) begin
      cfg_trunc_on <= spi_req_wdata[12:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_trunc_off <= 13'd2048;
    end else if (write && (spi_req_addr == REG_TRUNC_OFF)) begin
      cfg_trunc_off <= spi_req_wdata[12:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_desc_min <= DESC_MIN_RESET;
    end else if (write && (spi_req_addr == REG_DESC_MIN)) begin
      cfg_desc_min <= spi_req_wdata[5:0];
    end
  end

  // memory self-test configuration
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bist_select <= '1;
    end else if (write_bist && (spi_req_addr == REG_MBIST_CTRL)) begin
      cfg_bist_select <= spi_req_wdata[8:0];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_bist_first <= '0;
      cfg_bist_last <= '1;
    end else if (write_bist && (spi_req_addr == REG_MBIST_RANGE)) begin
      cfg_bist_first <= spi_req_wdata[9:0];
      cfg_bist_last <= spi_req_wdata[25:16];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_diag_bit <= '0;
      cfg_diag_address <= '0;
      cfg_diag_element <= '0;
      cfg_diag_background <= '0;
      cfg_diag_macro <= '0;
      cfg_diag_enable <= 1'b0;
    end else if (write_bist && (spi_req_addr == REG_MBIST_DIAG)) begin
      cfg_diag_bit <= spi_req_wdata[5:0];
      cfg_diag_address <= spi_req_wdata[15:6];
      cfg_diag_element <= spi_req_wdata[18:16];
      cfg_diag_background <= spi_req_wdata[22:20];
      cfg_diag_macro <= spi_req_wdata[27:24];
      cfg_diag_enable <= spi_req_wdata[31];
    end
  end

  // reset requests
  // writing both bits starts the core reset alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_link_reset <= 1'b0;
      req_core_reset <= 1'b0;
      req_bist <= 1'b0;
    end else begin
      req_bist <= write_bist && (spi_req_addr == REG_MBIST_CTRL) && spi_req_wdata[16];
      req_link_reset <= write_ctrl && spi_req_wdata[16] && !spi_req_wdata[17];
      req_core_reset <= write_ctrl && spi_req_wdata[17];
    end
  end

  // coefficient address
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_address <= '0;
    end else if (write && (spi_req_addr == REG_COEF_ADDR)) begin
      coef_address <= spi_req_wdata[8:0];
    end else if (write_coef_data) begin
      coef_address <= coef_address + 9'd1;
    end
  end

  // coefficient requests
  // a write goes out at once, because a frame lasts longer than any wait for
  // the memory, and a fetch waits until the request in flight has ended
  assign issue_fetch = fetch_waiting && !coef_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_waiting <= 1'b0;
    end else if (write_coef_fetch) begin
      fetch_waiting <= 1'b1;
    end else if (issue_fetch) begin
      fetch_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
    end else begin
      coef_req <= write_coef_data || issue_fetch;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_addr <= '0;
    end else if (write_coef_data || issue_fetch) begin
      coef_write <= write_coef_data;
      coef_addr <= coef_address;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wdata <= '0;
    end else if (write_coef_data) begin
      coef_wdata <= spi_req_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_busy <= 1'b0;
    end else if (write_coef_data || issue_fetch) begin
      coef_busy <= 1'b1;
    end else if (coef_done) begin
      coef_busy <= 1'b0;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_fetched <= '0;
    end else if (coef_done && !coef_write) begin
      coef_fetched <= coef_rdata;
    end
  end

  // link domain inputs
  sync_bit u_sync_armed (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(armed),
    .sync_out(armed_sync)
  );

  sync_bit u_sync_refused (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(refused_toggle),
    .sync_out(refused_sync)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    sync_bit u_sync_aligned (
      .clk(clk),
      .rst_n(rst_n),
      .async_in(aligned[link]),
      .sync_out(aligned_sync[link])
    );

    sync_bit u_sync_discard (
      .clk(clk),
      .rst_n(rst_n),
      .async_in(discard_toggle[link]),
      .sync_out(discard_sync[link])
    );

    sync_bit u_sync_loss (
      .clk(clk),
      .rst_n(rst_n),
      .async_in(align_loss_toggle[link]),
      .sync_out(loss_sync[link])
    );
  end

  // toggle edges
  // a register-bit reset returns the link toggles to zero, so the edges are
  // not counted while the sequence runs
  assign count_link = !reset_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_seen <= 1'b0;
      discard_seen <= '0;
      loss_seen <= '0;
    end else begin
      refused_seen <= refused_sync;
      discard_seen <= discard_sync;
      loss_seen <= loss_sync;
    end
  end

  // event counters
  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      events_count <= '0;
    end else if (stats_clear) begin
      events_count <= '0;
    end else if (ev_stored && !(&events_count)) begin
      events_count <= events_count + 32'd1;
    end
  end

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else if (stats_clear) begin
      dropped_count <= '0;
    end else if (ev_dropped && !(&dropped_count)) begin
      dropped_count <= dropped_count + 32'd1;
    end
  end

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_count <= '0;
    end else if (stats_clear) begin
      truncated_count <= '0;
    end else if (ev_truncated && !(&truncated_count)) begin
      truncated_count <= truncated_count + 32'd1;
    end
  end

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else if (stats_clear) begin
      refused_count <= '0;
    end else if (count_link && (refused_sync != refused_seen) && !(&refused_count)) begin
      refused_count <= refused_count + 32'd1;
    end
  end

  // link error counters
  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
      loss_count <= '0;
      bad_count <= '0;
    end else if (stats_clear) begin
      discard_count <= '0;
      loss_count <= '0;
      bad_count <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (count_link && (discard_sync[link] != discard_seen[link]) && !(&discard_count[link])) begin
          discard_count[link] <= discard_count[link] + 8'd1;
        end
        if (count_link && (loss_sync[link] != loss_seen[link]) && !(&loss_count[link])) begin
          loss_count[link] <= loss_count[link] + 8'd1;
        end
        if (bad_slot[link] && !(&bad_count[link])) begin
          bad_count[link] <= bad_count[link] + 8'd1;
        end
      end
    end
  end

  // data-loss flags
  // plain registers, so that each takes its cause in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunc_seen <= 1'b0;
      drop_seen <= 1'b0;
    end else if (stats_clear) begin
      trunc_seen <= 1'b0;
      drop_seen <= 1'b0;
    end else begin
      trunc_seen <= trunc_seen || truncating;
      drop_seen <= drop_seen || ev_dropped;
    end
  end

  // read mux
  always_comb begin
    read_value = '0;
    case (spi_req_addr)
      REG_ID: read_value = CHIP_ID;
      REG_CTRL: read_value = {23'd0, cfg_cm_group4, cfg_link_en};
      REG_STATUS: read_value = {16'd0, aligned_sync, 2'd0, drop_seen, trunc_seen, coef_busy || fetch_waiting, truncating, armed_sync, reset_busy};
      REG_LINK_TIMEOUT: read_value = {16'd0, cfg_link_timeout};
      REG_TRUNC_ON: read_value = {19'd0, cfg_trunc_on};
      REG_TRUNC_OFF: read_value = {19'd0, cfg_trunc_off};
      REG_DESC_MIN: read_value = {26'd0, cfg_desc_min};
      REG_COEF_ADDR: read_value = {23'd0, coef_address};
      REG_COEF_DATA: read_value = coef_fetched;
      REG_EVENTS: read_value = events_count;
      REG_DROPPED: read_value = dropped_count;
      REG_TRUNCATED: read_value = truncated_count;
      REG_TRIG_REFUSED: read_value = refused_count;
      REG_OCCUPANCY: read_value = {10'd0, free_desc, 3'd0, occupancy};
      REG_CYCLES_MAX: read_value = {22'd0, cycles_max};
      REG_MBIST_CTRL: read_value = {23'd0, cfg_bist_select};
      REG_MBIST_RANGE: read_value = {6'd0, cfg_bist_last, 6'd0, cfg_bist_first};
      REG_MBIST_DIAG: read_value = {cfg_diag_enable, 3'd0, cfg_diag_macro, 1'd0, cfg_diag_background, 1'd0, cfg_diag_element, cfg_diag_address, cfg_diag_bit};
      REG_MBIST_STATUS: read_value = {15'd0, bist_fail, 5'd0, |bist_fail, bist_done, bist_busy};
      REG_MBIST_CYCLES: read_value = {15'd0, bist_cycles};
      default: begin
        if (spi_req_addr[6:3] == REG_LINK_ERRORS[6:3]) begin
          read_value = {8'd0, bad_count[spi_req_addr[2:0]], loss_count[spi_req_addr[2:0]], discard_count[spi_req_addr[2:0]]};
        end
      end
    endcase
  end

  // coefficient writes rely on frames being longer than any memory wait
  coef_write_free: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_coef_data && (coef_busy || fetch_waiting))
  );

  coef_done_expected: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(coef_done && !coef_busy)
  );

endmodule
