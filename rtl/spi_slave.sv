module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_oe,
  output logic        req_toggle,
  output logic        req_read,
  output logic [6:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] rdata
);

  logic [5:0]  bit_count;
  logic [31:0] shift;
  logic        ack_sync;
  logic        address_done;
  logic        write_done;
  logic        read_load;

  sync_bit u_sync_ack (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(ack_toggle),
    .sync_out(ack_sync)
  );

  // frame position
  // the count stops at 63, so bits after the frame match no decode below
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (!(&bit_count)) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  assign address_done = bit_count == 6'd7;
  assign write_done = (bit_count == 6'd39) && !req_read;
  assign read_load = (bit_count == 6'd15) && req_read && (ack_sync == req_toggle);

  // shift register
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift <= '0;
    end else if (read_load) begin
      shift <= rdata;
    end else begin
      shift <= {shift[30:0], mosi};
    end
  end

  // pad enable
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_oe <= 1'b0;
    end else begin
      miso_oe <= 1'b1;
    end
  end

  // only a read drives data, and shift[31] is still zero in its turnaround
  assign miso = shift[31] & req_read;

  // held request words
  // these stay on rst_n so that raising spi_cs_n cannot repeat a request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_read <= 1'b0;
      req_addr <= '0;
    end else if (address_done) begin
      req_read <= shift[6];
      req_addr <= {shift[5:0], mosi};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= '0;
    end else if (write_done) begin
      req_wdata <= {shift[30:0], mosi};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
    end else if ((address_done && shift[6]) || write_done) begin
      req_toggle <= !req_toggle;
    end
  end

  // the core must answer a read within the turnaround
  read_answered: assert property (
    @(posedge clk) disable iff (!frame_rst_n || !rst_n)
    !((bit_count == 6'd15) && req_read && (ack_sync != req_toggle))
  );

endmodule
