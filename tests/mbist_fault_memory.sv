module mbist_fault_memory #(
  parameter int ADDRESS_BITS = 9,
  parameter int BITS = 32
) (
  input  logic                    clk,
  input  logic [63:0]             fault,
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  input  logic [BITS-1:0]         bist_din,
  input  logic                    capture,
  output logic [BITS-1:0]         q
);

  localparam int WORDS = 1 << ADDRESS_BITS;

  // fault kinds, as written by the driver
  localparam logic [7:0] NONE = 8'd0;
  localparam logic [7:0] STUCK_AT = 8'd1;
  localparam logic [7:0] TRANSITION = 8'd2;
  localparam logic [7:0] STATE_IN_WORD = 8'd3;
  localparam logic [7:0] INVERSION = 8'd4;
  localparam logic [7:0] IDEMPOTENT = 8'd5;
  localparam logic [7:0] STATE = 8'd6;
  localparam logic [7:0] NO_CELL = 8'd7;
  localparam logic [7:0] OTHER_CELL = 8'd8;
  localparam logic [7:0] TWO_CELLS = 8'd9;
  localparam logic [7:0] SHARED_CELLS = 8'd10;

  logic [7:0]              kind;
  logic [ADDRESS_BITS-1:0] cell_address;
  int                      cell_bit;
  logic [ADDRESS_BITS-1:0] other_address;
  int                      other_bit;
  logic                    value_x;
  logic                    value_y;
  logic                    wired_or;

  logic [BITS-1:0]         cells [WORDS];
  logic [BITS-1:0]         dout;

  assign kind = fault[63:56];
  assign cell_address = fault[ADDRESS_BITS+39:40];
  assign cell_bit = int'(fault[39:32]);
  assign other_address = fault[ADDRESS_BITS+15:16];
  assign other_bit = int'(fault[15:8]);
  assign value_x = fault[0];
  assign value_y = fault[1];
  assign wired_or = fault[2];

  // power-up contents
  initial begin
    for (int word = 0; word < WORDS; word++) begin
      cells[word] = BITS'({$urandom, $urandom});
    end
    dout = '0;
    q = '0;
  end

  // one cell write with the cell and coupling faults
  task automatic store(input logic [ADDRESS_BITS-1:0] word, input logic [BITS-1:0] value);
    logic [BITS-1:0] old_value;
    logic [BITS-1:0] new_value;

    old_value = cells[word];
    new_value = value;
    if (word == cell_address) begin
      case (kind)
        STUCK_AT: new_value[cell_bit] = value_y;
        TRANSITION: if (old_value[cell_bit] != value_x && value[cell_bit] == value_x) new_value[cell_bit] = old_value[cell_bit];
        STATE_IN_WORD: if (new_value[other_bit] == value_x) new_value[cell_bit] = value_y;
        STATE: if (cells[other_address][other_bit] == value_x) new_value[cell_bit] = value_y;
        default: ;
      endcase
    end
    cells[word] = new_value;

    // aggressor written
    if (word == other_address) begin
      case (kind)
        INVERSION: if (old_value[other_bit] != value_x && new_value[other_bit] == value_x) cells[cell_address][cell_bit] = !cells[cell_address][cell_bit];
        IDEMPOTENT: if (old_value[other_bit] != value_x && new_value[other_bit] == value_x) cells[cell_address][cell_bit] = value_y;
        STATE: if (new_value[other_bit] == value_x) cells[cell_address][cell_bit] = value_y;
        default: ;
      endcase
    end
  endtask

  function automatic logic [BITS-1:0] wired(input logic [BITS-1:0] first, input logic [BITS-1:0] second);
    return wired_or ? first | second : first & second;
  endfunction

  // one word read through the decoder
  function automatic logic [BITS-1:0] fetch(input logic [ADDRESS_BITS-1:0] word);
    logic [BITS-1:0] value;

    value = cells[word];
    case (kind)
      STUCK_AT: if (word == cell_address) value[cell_bit] = value_y;
      NO_CELL: if (word == cell_address) value = {BITS{wired_or}};
      OTHER_CELL: if (word == cell_address) value = cells[other_address];
      TWO_CELLS: if (word == cell_address) value = wired(cells[cell_address], cells[other_address]);
      SHARED_CELLS: if (word == cell_address || word == other_address) value = wired(cells[cell_address], cells[other_address]);
      default: ;
    endcase
    return value;
  endfunction

  // macro takes the pins at the edge, its output register one edge later
  always @(posedge clk) begin
    if (bist_en && bist_men && bist_wen) begin
      case (kind)
        NO_CELL: if (bist_addr != cell_address) store(bist_addr, bist_din);
        OTHER_CELL: store(bist_addr == cell_address ? other_address : bist_addr, bist_din);
        TWO_CELLS: begin
          store(bist_addr, bist_din);
          if (bist_addr == cell_address) store(other_address, bist_din);
        end
        SHARED_CELLS: begin
          if (bist_addr == cell_address || bist_addr == other_address) begin
            store(cell_address, bist_din);
            store(other_address, bist_din);
          end else begin
            store(bist_addr, bist_din);
          end
        end
        default: store(bist_addr, bist_din);
      endcase
    end else if (bist_en && bist_men && bist_ren) begin
      dout <= fetch(bist_addr);
    end
    if (capture) begin
      q <= dout;
    end
  end

  // the datasheet allows no operation in the cycle before and after BIST_EN changes
  logic enable_before = 1'b0;
  logic select_before = 1'b0;

  always @(posedge clk) begin
    enable_before <= bist_en;
    select_before <= bist_men;
    if (bist_en != enable_before && (bist_men || select_before)) begin
      $display("MBIST PINS BIST_EN changed next to an operation at %0t", $time);
    end
  end

endmodule
