module mbist_faults #(
  parameter int NARROW = 1,
  parameter int WIDE = 1
);

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        window = 1'b0;
  logic        clear = 1'b0;
  logic [9:0]  first = '0;
  logic [9:0]  last = '1;

  logic        finish;
  logic        done;
  logic [16:0] cycles;
  logic        op_enable;
  logic        op_valid;
  logic        op_write;
  logic [9:0]  op_address;
  logic [2:0]  op_background;
  logic        op_invert;
  logic        op_flip;

  logic [63:0] narrow_faults [NARROW];
  logic [63:0] wide_faults [2 * WIDE];
  logic        narrow_fail [NARROW];
  logic        wide_fail [2 * WIDE];

  always #5 clk = !clk;

  mbist_ctl u_mbist (
    .clk(clk),
    .scan_en(1'b0),
    .rst_n(rst_n),
    .window(window),
    .clear(clear),
    .first(first),
    .last(last),
    .diag_enable(1'b0),
    .diag_address(10'd0),
    .diag_element(3'd0),
    .diag_background(3'd0),
    .finish(finish),
    .done(done),
    .cycles(cycles),
    .op_enable(op_enable),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_address(op_address),
    .op_background(op_background),
    .op_invert(op_invert),
    .op_flip(op_flip)
  );

  // staging and coefficient shape, 512x32
  for (genvar group = 0; group < NARROW; group++) begin : g_narrow
    logic [31:0] read_data;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [31:0] bist_din;
    logic        capture;
    logic        fail;

    mbist_group #(
      .MACROS(1),
      .ADDRESS_BITS(9),
      .BITS(32),
      .FIRST_MACRO(0)
    ) u_group (
      .clk(clk),
      .scan_en(1'b0),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .clear(clear),
      .select(1'b1),
      .diag_macro(4'd0),
      .diag_bit(6'd0),
      .op_enable(op_enable),
      .op_valid(op_valid),
      .op_write(op_write),
      .op_address(op_address),
      .op_background(op_background),
      .op_invert(op_invert),
      .op_flip(op_flip),
      .read_data(read_data),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din),
      .capture(capture),
      .fail(fail)
    );

    mbist_fault_memory #(
      .ADDRESS_BITS(9),
      .BITS(32)
    ) u_memory (
      .clk(clk),
      .fault(narrow_faults[group]),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din),
      .capture(capture),
      .q(read_data)
    );

    assign narrow_fail[group] = fail;
  end

  // bank shape, two 1024x64 macros a group
  for (genvar group = 0; group < WIDE; group++) begin : g_wide
    logic [1:0][63:0] read_data;
    logic [1:0]       bist_en;
    logic [1:0]       bist_men;
    logic             bist_wen;
    logic             bist_ren;
    logic [9:0]       bist_addr;
    logic [63:0]      bist_din;
    logic             capture;
    logic [1:0]       fail;

    mbist_group #(
      .MACROS(2),
      .ADDRESS_BITS(10),
      .BITS(64),
      .FIRST_MACRO(0)
    ) u_group (
      .clk(clk),
      .scan_en(1'b0),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .clear(clear),
      .select(2'b11),
      .diag_macro(4'd0),
      .diag_bit(6'd0),
      .op_enable(op_enable),
      .op_valid(op_valid),
      .op_write(op_write),
      .op_address(op_address),
      .op_background(op_background),
      .op_invert(op_invert),
      .op_flip(op_flip),
      .read_data(read_data),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din(bist_din),
      .capture(capture),
      .fail(fail)
    );

    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
      mbist_fault_memory #(
        .ADDRESS_BITS(10),
        .BITS(64)
      ) u_memory (
        .clk(clk),
        .fault(wide_faults[2 * group + macro]),
        .bist_en(bist_en[macro]),
        .bist_men(bist_men[macro]),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .capture(capture),
        .q(read_data[macro])
      );

      assign wide_fail[2 * group + macro] = fail[macro];
    end
  end

  // chip reset, then the start accepted, the reset sequence up to its step,
  // and the window held from there until finish, as bist_run
  int step = 0;

  always @(posedge clk) begin
    step <= step + 1;
    rst_n <= step >= 3;
    clear <= step == 6;
    if (step == 13) begin
      window <= 1'b1;
    end else if (finish) begin
      window <= 1'b0;
    end
  end

  // own count of the run, from the first window cycle to the one that sets DONE
  int  expected;
  int  elapsed = 0;
  logic started = 1'b0;

  always @(posedge clk) begin
    if ((window || started) && !done) begin
      started <= 1'b1;
      elapsed <= elapsed + 1;
    end
  end

  always @(posedge clk) begin
    if (started && !done && elapsed > 2 * expected + 100) begin
      $display("MBIST WATCHDOG no DONE after %0d cycles", elapsed);
      $finish;
    end
  end

  initial begin
    string path;
    int    value;
    logic  narrow_done [NARROW];
    logic  wide_done [2 * WIDE];

    if (!$value$plusargs("narrow=%s", path)) begin
      $display("MBIST ERROR +narrow= missing");
      $finish;
    end
    $readmemh(path, narrow_faults);
    if (!$value$plusargs("wide=%s", path)) begin
      $display("MBIST ERROR +wide= missing");
      $finish;
    end
    $readmemh(path, wide_faults);
    if ($value$plusargs("first=%d", value)) begin
      first = 10'(value);
    end
    if ($value$plusargs("last=%d", value)) begin
      last = 10'(value);
    end
    expected = 70 * (int'(10'(last - first)) + 1) + 9;

    wait (done);
    #1;
    narrow_done = narrow_fail;
    wide_done = wide_fail;

    // a flag that rises after DONE came too late for software
    repeat (8) @(posedge clk);
    #1;
    $display("MBIST CYCLES controller %0d counted %0d expected %0d", cycles, elapsed, expected);
    for (int macro = 0; macro < NARROW; macro++) begin
      $display("MBIST FLAG narrow %0d %0d %0d", macro, narrow_done[macro], narrow_fail[macro]);
    end
    for (int macro = 0; macro < 2 * WIDE; macro++) begin
      $display("MBIST FLAG wide %0d %0d %0d", macro, wide_done[macro], wide_fail[macro]);
    end
    $display("MBIST END");
    $finish;
  end

endmodule
