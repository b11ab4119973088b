module stage_ctl (
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic [1:0]       wr_req,
  input  logic [1:0][7:0]  wr_addr,
  input  logic [1:0][31:0] wr_data,
  input  logic [1:0]       wr_last,
  output logic [1:0]       wr_ack,
  output logic [1:0][2:0]  occupied,
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             core_rst_n,
  input  logic             read_clear,
  input  logic             rd_en,
  input  logic [8:0]       rd_addr,
  output logic [31:0]      rd_data,
  output logic [1:0]       slot_ready,
  input  logic [1:0]       slot_free,
  output logic             fill_zero,
  output logic             a_men,
  output logic             a_wen,
  output logic [8:0]       a_addr,
  output logic [31:0]      a_din,
  output logic             b_men,
  output logic             b_ren,
  output logic [8:0]       b_addr,
  input  logic [31:0]      b_dout,
  input  logic             bist_capture
);

  logic            grant_odd;
  logic [1:0][2:0] written_gray;
  logic [1:0][2:0] written_seen;
  logic [2:0]      freed_gray;
  logic [2:0]      freed_seen;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary[2] = gray[2];
    gray_to_binary[1] = gray[2] ^ gray[1];
    gray_to_binary[0] = gray[2] ^ gray[1] ^ gray[0];
  endfunction

  function automatic logic [2:0] gray_step(input logic [2:0] gray);
    logic [2:0] count;
    count = gray_to_binary(gray) + 3'd1;
    gray_step = count ^ (count >> 1);
  endfunction

  // port a: even link in even cycles, odd link in odd cycles
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      grant_odd <= 1'b0;
    end else begin
      grant_odd <= !grant_odd;
    end
  end

  assign wr_ack[0] = wr_req[0] & !grant_odd;
  assign wr_ack[1] = wr_req[1] & grant_odd;

  assign a_men = grant_odd ? wr_req[1] : wr_req[0];
  assign a_wen = a_men;
  assign a_addr = grant_odd ? {1'b1, wr_addr[1]} : {1'b0, wr_addr[0]};
  assign a_din = grant_odd ? wr_data[1] : wr_data[0];

  for (genvar link = 0; link < 2; link++) begin : g_link

    // written slots, link domain
    always_ff @(posedge link_clk or negedge link_rst_n) begin
      if (!link_rst_n) begin
        written_gray[link] <= 3'd0;
      end else if (wr_ack[link] & wr_last[link]) begin
        written_gray[link] <= gray_step(written_gray[link]);
      end
    end

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_bit
      sync_bit u_sync_written (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .async_in(written_gray[link][bit_index]),
        .sync_out(written_seen[link][bit_index])
      );
    end

    // the freed count lags the core, so occupied errs high
    assign occupied[link] = gray_to_binary(written_gray[link]) - gray_to_binary(freed_seen);

    assign slot_ready[link] = written_seen[link] != freed_gray;

  end

  // freed slots, core domain
  // an event frees the same slot on both links at once, so the pair shares one
  // count and one synchronizer
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freed_gray <= 3'd0;
    end else if (read_clear) begin
      freed_gray <= 3'd0;
    end else if (|slot_free) begin
      freed_gray <= gray_step(freed_gray);
    end
  end

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_freed
    sync_bit u_sync_freed (
      .clk(link_clk),
      .rst_n(link_rst_n),
      .async_in(freed_gray[bit_index]),
      .sync_out(freed_seen[bit_index])
    );
  end

  // the outputs stand for both synchronizer stages: the link reset clears the
  // written counts asynchronously, and the core looks only after it has seen
  // that reset, when the first stages already hold the settled zero
  assign fill_zero = (written_seen == '0) & (freed_gray == 3'd0);

  // port b: address and enable come registered from the sequencer
  assign b_men = rd_en;
  assign b_ren = rd_en;
  assign b_addr = rd_addr;

  // register at the macro output, nothing in front of it
  // It loads only in the cycle after a read, since the macro's output holds
  // between reads, and while in reset, so that a simulation that starts in
  // reset clears it on a clock edge.
  logic rd_pending;
  logic rd_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_pending <= 1'b0;
    end else begin
      rd_pending <= rd_en;
    end
  end

  clock_gate u_gate_rd (
    .clk(core_clk),
    .enable(rd_pending || !core_rst_n || bist_capture),
    .test_enable(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_data <= 32'd0;
    end else begin
      rd_data <= b_dout;
    end
  end

endmodule
