module reset_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       req_link_reset,
  input  logic       req_core_reset,
  input  logic       req_bist,
  input  logic       bist_finish,
  input  logic       link_rst_n,
  input  logic       armed,
  input  logic [3:0] fill_zero,
  output logic       link_hold,
  output logic       seq_hold,
  output logic       read_clear,
  output logic       dp_clear,
  output logic       core_ready,
  output logic       reset_busy,
  output logic       bist_accept,
  output logic       bist_busy,
  output logic       bist_run,
  output logic       bist_window
);

  logic       link_up;
  logic       armed_sync;
  logic       request;
  logic       pending;
  logic       core_request;
  logic       bist_request;
  logic       arming;
  logic [4:0] hold_count;
  logic       hold_done;
  logic       start;
  logic       disarmed;
  logic       link_down;
  logic       drained;
  logic       released;
  logic       rearmed;

  sync_bit u_sync_link (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(link_rst_n),
    .sync_out(link_up)
  );

  sync_bit u_sync_armed (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(armed),
    .sync_out(armed_sync)
  );

  // requests
  // a request is kept until the link side is seen armed, so that the disarm
  // step below never acts on a stale low
  assign request = !test_mode && (req_link_reset || req_core_reset || req_bist);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (request) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_request <= 1'b0;
    end else if (request && (req_core_reset || req_bist)) begin
      core_request <= 1'b1;
    end else if (disarmed) begin
      core_request <= 1'b0;
    end
  end

  // memory self-test, run as a core reset that waits for it while the link
  // domain is held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else if (bist_accept) begin
      bist_request <= 1'b1;
    end else if (disarmed) begin
      bist_request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_run <= 1'b0;
    end else if (disarmed) begin
      bist_run <= bist_request;
    end else if (bist_finish) begin
      bist_run <= 1'b0;
    end
  end

  assign bist_accept = request && req_bist;
  assign bist_busy = bist_request || bist_run;
  assign bist_window = bist_run && link_hold && read_clear && hold_done && (&fill_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_busy <= 1'b0;
    end else if (request) begin
      reset_busy <= 1'b1;
    end else if (rearmed && !pending) begin
      reset_busy <= 1'b0;
    end
  end

  // steps, decoded from the outputs
  // each step waits for an input that cannot be stale when the step is entered
  assign start = core_ready && !arming && pending;
  assign disarmed = !core_ready && !seq_hold && !armed_sync;
  assign link_down = link_hold && !read_clear && !link_up;
  assign drained = link_hold && read_clear && hold_done && (&fill_zero) && !bist_run;
  assign released = seq_hold && !link_hold && link_up;
  assign rearmed = arming && armed_sync;

  // link domain held for at least 32 cycles
  assign hold_done = &hold_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!link_hold) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  // sequence outputs
  // rst_n leaves the unit in the release step, so the read side stays held
  // until the link domain is seen out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (start) begin
      core_ready <= 1'b0;
    end else if (released) begin
      core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arming <= 1'b0;
    end else if (released) begin
      arming <= 1'b1;
    end else if (rearmed) begin
      arming <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_hold <= 1'b1;
      dp_clear <= 1'b0;
    end else if (disarmed) begin
      seq_hold <= 1'b1;
      dp_clear <= core_request;
    end else if (released) begin
      seq_hold <= 1'b0;
      dp_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_hold <= 1'b0;
    end else if (disarmed) begin
      link_hold <= 1'b1;
    end else if (drained) begin
      link_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_clear <= 1'b1;
    end else if (link_down) begin
      read_clear <= 1'b1;
    end else if (released) begin
      read_clear <= 1'b0;
    end
  end

  // ordering
  hold_covers_link: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(link_hold && !seq_hold)
  );

  hold_after_disarm: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(link_hold && armed_sync)
  );

  clear_after_link_reset: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(link_hold && read_clear && link_up)
  );

  release_after_clear: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(seq_hold && !link_hold && !read_clear)
  );

  clear_inside_hold: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((read_clear || dp_clear) && !seq_hold)
  );

  ready_after_release: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(core_ready && (link_hold || seq_hold || read_clear || dp_clear))
  );

  arming_after_ready: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(arming && !core_ready)
  );

  bist_with_clear: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bist_window && !dp_clear)
  );

  busy_in_sequence: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(!reset_busy && (link_hold || (!core_ready && !seq_hold)))
  );

endmodule
