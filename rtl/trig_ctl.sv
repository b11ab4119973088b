module trig_ctl
  import dcc_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             config_rst_n,
  input  logic             frame_pin,
  input  logic             core_ready,
  input  logic [15:0]      timeout_word,
  input  logic             timeout_toggle,
  input  logic [7:0]       can_accept,
  output logic             armed,
  output logic             accept,
  output logic [5:0][11:0] slot_numbers,
  output logic [5:0]       slot_expired,
  output logic             refused_toggle
);

  logic             frame;
  logic             trigger;
  logic             taken;
  logic [11:0]      trigger_number;
  logic [2:0]       accept_slot;
  logic [5:0][15:0] remaining;
  logic             timeout_sync;
  logic             timeout_seen;
  logic [15:0]      timeout;

  // pad register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 1'b0;
    end else begin
      frame <= frame_pin;
    end
  end

  sync_bit u_sync_ready (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(core_ready),
    .sync_out(armed)
  );

  assign trigger = frame & armed;
  assign taken = trigger & (&can_accept);

  // accept or refuse; every trigger counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
      refused_toggle <= 1'b0;
      trigger_number <= 12'd0;
    end else begin
      accept <= taken;
      refused_toggle <= refused_toggle ^ (trigger & !(&can_accept));
      if (trigger) begin
        trigger_number <= trigger_number + 12'd1;
      end
    end
  end

  // one queue for all links, since every link opens slot k mod 6 for the same trigger;
  // the gate is open in reset too, so a simulation that starts in reset clears it
  logic numbers_clk;

  clock_gate u_gate_numbers (
    .clk(clk),
    .enable(taken | !rst_n),
    .test_enable(scan_en),
    .gated_clk(numbers_clk)
  );

  always_ff @(posedge numbers_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_slot <= 3'd0;
      slot_numbers <= '0;
    end else if (taken) begin
      accept_slot <= (accept_slot == 3'd5) ? 3'd0 : accept_slot + 3'd1;
      slot_numbers[accept_slot] <= trigger_number;
    end
  end

  // LINK_TIMEOUT copy
  // the held word has settled by the time its write toggle leaves the synchronizer,
  // so every slot takes one whole value. The copy is reset by rst_n alone and keeps
  // its value through the register resets, as the register does
  sync_bit u_sync_timeout (
    .clk(clk),
    .rst_n(config_rst_n),
    .async_in(timeout_toggle),
    .sync_out(timeout_sync)
  );

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      timeout_seen <= 1'b0;
      timeout <= 16'd2048;
    end else if (timeout_sync != timeout_seen) begin
      timeout_seen <= timeout_sync;
      timeout <= timeout_word;
    end
  end

  // timeout per slot
  // the flag rises LINK_TIMEOUT + 1 cycles after the frame register held the
  // trigger, so a header word completed in that cycle is late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      slot_expired <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (taken & accept_slot == 3'(slot)) begin
          remaining[slot] <= timeout;
          slot_expired[slot] <= timeout == 16'd0;
        end else begin
          if (remaining[slot] != 16'd0) begin
            remaining[slot] <= remaining[slot] - 16'd1;
          end
          if (remaining[slot] == 16'd1) begin
            slot_expired[slot] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
