module mbist_ctl
  import dcc_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        window,
  input  logic        clear,
  input  logic [9:0]  first,
  input  logic [9:0]  last,
  input  logic        diag_enable,
  input  logic [9:0]  diag_address,
  input  logic [2:0]  diag_element,
  input  logic [2:0]  diag_background,
  output logic        finish,
  output logic        done,
  output logic [16:0] cycles,
  output logic        op_enable,
  output logic        op_valid,
  output logic        op_write,
  output logic [9:0]  op_address,
  output logic [2:0]  op_background,
  output logic        op_invert,
  output logic        op_flip
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  // cycles around the march: BIST_EN reaches the pins one cycle after op_enable,
  // and the datasheet wants no operation in the macro cycle before and after
  // it changes; the last read reaches its fail flag five cycles after it
  // leaves this unit
  localparam logic [2:0] ENTER_LAST = 3'd1;
  localparam logic [2:0] LEAVE_DISABLE = 3'd3;
  localparam logic [2:0] LEAVE_LAST = 3'd5;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] background;
  logic [2:0] element;
  logic       phase;
  logic [9:0] address;

  logic       two_ops;
  logic       down;
  logic       write_now;
  logic       invert_now;
  logic       element_end;
  logic       march_end;
  logic       hit;
  logic [2:0] next_element;
  logic       next_down;

  // operation of the current step
  assign two_ops = element != 3'd0 && element != 3'(MBIST_LAST_ELEMENT);
  assign down = element == 3'd3 || element == 3'd4;
  assign write_now = element == 3'd0 || (two_ops && phase);
  assign invert_now = two_ops && (phase ^ (element == 3'd2 || element == 3'd4));
  assign element_end = (!two_ops || phase) && address == (down ? first : last);
  assign march_end = element_end && element == 3'(MBIST_LAST_ELEMENT) && background == 3'(MBIST_BACKGROUNDS - 1);
  assign hit = diag_enable && !write_now && address == diag_address && element == diag_element && background == diag_background;

  assign next_element = element == 3'(MBIST_LAST_ELEMENT) ? 3'd0 : element + 3'd1;
  assign next_down = next_element == 3'd3 || next_element == 3'd4;

  assign finish = state == LEAVE && wait_count == LEAVE_LAST;

  // register gate
  logic run_load;
  logic run_clk;

  assign run_load = !rst_n || clear || window || state != IDLE;

  clock_gate u_gate_mbist (
    .clk(clk),
    .enable(run_load),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  // sequence
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      op_enable <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (window) begin
            state <= ENTER;
            op_enable <= 1'b1;
          end
        end
        ENTER: begin
          if (wait_count == ENTER_LAST) begin
            state <= MARCH;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        MARCH: begin
          if (march_end) begin
            state <= LEAVE;
          end
        end
        default: begin
          if (wait_count == LEAVE_DISABLE) begin
            op_enable <= 1'b0;
          end
          if (finish) begin
            state <= IDLE;
            wait_count <= '0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
      endcase
    end
  end

  // march counters, which hold in IDLE
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= '0;
    end else if (state == MARCH) begin
      if (two_ops && !phase) begin
        phase <= 1'b1;
      end else if (element_end) begin
        phase <= 1'b0;
        element <= next_element;
        address <= next_down ? last : first;
        if (element == 3'(MBIST_LAST_ELEMENT)) begin
          background <= background + 3'd1;
        end
      end else begin
        phase <= 1'b0;
        address <= down ? address - 10'd1 : address + 10'd1;
      end
    end else if (state != IDLE) begin
      background <= '0;
      element <= '0;
      phase <= 1'b0;
      address <= first;
    end
  end

  // operation register, taken by the compare groups at the macros
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_address <= '0;
      op_background <= '0;
      op_invert <= 1'b0;
      op_flip <= 1'b0;
    end else begin
      op_valid <= state == MARCH;
      op_write <= write_now;
      op_address <= address;
      op_background <= background;
      op_invert <= invert_now;
      op_flip <= state == MARCH && hit;
    end
  end

  // result
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      cycles <= '0;
    end else if (clear) begin
      done <= 1'b0;
      cycles <= '0;
    end else if (state != IDLE || window) begin
      done <= finish;
      cycles <= cycles + 17'd1;
    end
  end

  // the window is held until finish, so a second run cannot start in it
  one_run: assert property (
    @(posedge clk) disable iff (!rst_n)
    finish |=> !window
  );

endmodule
