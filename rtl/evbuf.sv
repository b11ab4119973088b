module evbuf
  import dcc_pkg::*;
#(
  parameter int DESC_ENTRIES = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [12:0]      trunc_on,
  input  logic [12:0]      trunc_off,
  input  logic [5:0]       desc_min,
  input  logic             adm_req,
  output logic [1:0]       adm_result,
  output logic [11:0]      adm_base,
  input  logic [1:0]       alloc_count,
  input  logic             wr_en,
  input  logic [11:0]      wr_addr,
  input  logic [63:0]      wr_data,
  input  logic             done,
  input  logic [7:0]       done_length,
  input  logic [3:0]       done_flags,
  input  logic [11:0]      done_number,
  output logic             desc_valid,
  output logic [11:0]      desc_base,
  output logic [7:0]       desc_length,
  output logic [11:0]      desc_number,
  output logic [3:0]       desc_flags,
  input  logic             desc_pop,
  input  logic             rd_req,
  input  logic [11:0]      rd_addr,
  output logic             rd_valid,
  output logic [63:0]      rd_data,
  output logic             truncating,
  output logic [12:0]      occupancy,
  output logic [5:0]       free_desc,
  output logic             ev_stored,
  output logic             ev_dropped,
  output logic             ev_truncated,
  output logic [3:0]       bank_men,
  output logic [3:0]       bank_wen,
  output logic [3:0]       bank_ren,
  output logic [3:0][9:0]  bank_addr,
  output logic [3:0][63:0] bank_din,
  input  logic [3:0][63:0] bank_dout,
  input  logic [3:0]       bist_capture,
  output logic [3:0][63:0] bank_q
);

  function automatic int index_width(input int entries);
    int width;
    width = 1;
    while ((1 << width) < entries) begin
      width++;
    end
    return width;
  endfunction

  localparam int INDEX_BITS = index_width(DESC_ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DESC_ENTRIES - 1);

  // an event is dropped above the first level and truncated above the second
  localparam logic [12:0] DROP_LEVEL = 13'(BUFFER_WORDS - EVENT_MIN_WORDS);
  localparam logic [12:0] WHOLE_LEVEL = 13'(BUFFER_WORDS - EVENT_MAX_WORDS);

  // admission
  logic [11:0] write_ptr;
  logic [11:0] event_base;
  logic        no_room;
  logic        short_room;
  logic        admit;
  logic        aborted;
  logic [7:0]  returned;

  assign no_room = occupancy > DROP_LEVEL || free_desc == 6'd0;
  assign short_room = truncating || occupancy > WHOLE_LEVEL;
  assign adm_result = no_room ? ADM_DROPPED : (short_room ? ADM_TRUNCATED : ADM_WHOLE);
  assign adm_base = write_ptr;
  assign admit = adm_req && !no_room;

  // an aborted event gives back the words it allocated
  // events are counted as their descriptors are written, so the counts match the
  // flags that are sent even for an event aborted after its check
  assign aborted = done && done_flags[1];
  assign returned = aborted ? write_ptr[7:0] - event_base[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      ev_stored <= 1'b0;
      ev_dropped <= 1'b0;
      ev_truncated <= 1'b0;
    end else if (clear) begin
      write_ptr <= '0;
      ev_stored <= 1'b0;
      ev_dropped <= 1'b0;
      ev_truncated <= 1'b0;
    end else begin
      if (aborted) begin
        write_ptr <= event_base;
      end else begin
        write_ptr <= write_ptr + 12'(alloc_count);
      end
      ev_stored <= done;
      ev_dropped <= adm_req && no_room;
      ev_truncated <= done && done_flags[0];
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      event_base <= write_ptr;
    end
  end

  // occupancy and truncation
  logic [12:0] occupancy_next;
  logic        allocated;
  logic        trunc_set;
  logic        trunc_release;

  assign occupancy_next = occupancy + 13'(alloc_count) - 13'(rd_valid) - 13'(returned);
  assign trunc_set = (allocated && occupancy > trunc_on) || free_desc < desc_min;
  // below both thresholds, so that no pair of them ends truncation in the cycle after it is set
  assign trunc_release = occupancy < trunc_off && occupancy < trunc_on && free_desc >= desc_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      allocated <= 1'b0;
      truncating <= 1'b0;
    end else if (clear) begin
      occupancy <= '0;
      allocated <= 1'b0;
      truncating <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      allocated <= alloc_count != 2'd0;
      if (trunc_set) begin
        truncating <= 1'b1;
      end else if (trunc_release) begin
        truncating <= 1'b0;
      end
    end
  end

  // descriptor fifo
  // an aborted event is the only one of length 0, so its flag is not stored
  typedef struct packed {
    logic [11:0] number;
    logic [7:0]  length;
    logic        incomplete;
    logic        truncated;
  } descriptor_t;

  descriptor_t [DESC_ENTRIES-1:0] desc_store;
  descriptor_t desc_head;
  logic [INDEX_BITS-1:0] desc_write;
  logic [INDEX_BITS-1:0] desc_read;
  logic [5:0]  desc_count;
  logic        pop;

  assign pop = desc_pop && desc_valid;

  // each entry behind its own gate, which opens only in the cycle that
  // writes it, so the entry needs no load enable of its own
  for (genvar entry = 0; entry < DESC_ENTRIES; entry++) begin : g_desc
    logic write_entry;
    logic entry_clk;

    assign write_entry = done && desc_write == INDEX_BITS'(entry);

    clock_gate u_gate_desc (
      .clk(clk),
      .enable(write_entry),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      desc_store[entry] <= {done_number, done_length, done_flags[2], done_flags[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write <= '0;
      desc_read <= '0;
      desc_count <= '0;
      free_desc <= 6'(DESC_ENTRIES);
      desc_base <= '0;
    end else if (clear) begin
      desc_write <= '0;
      desc_read <= '0;
      desc_count <= '0;
      free_desc <= 6'(DESC_ENTRIES);
      desc_base <= '0;
    end else begin
      if (done) begin
        desc_write <= (desc_write == LAST_INDEX) ? '0 : desc_write + 1'b1;
      end

      if (pop) begin
        desc_read <= (desc_read == LAST_INDEX) ? '0 : desc_read + 1'b1;
        desc_base <= desc_base + 12'(desc_head.length);
      end

      desc_count <= desc_count + 6'(done) - 6'(pop);
      free_desc <= free_desc - 6'(admit) + 6'(pop);
    end
  end

  // events lie back to back in the buffer, so each start follows from the previous length
  assign desc_head = desc_store[desc_read];
  assign desc_valid = desc_count != 6'd0;
  assign desc_length = desc_head.length;
  assign desc_number = desc_head.number;
  assign desc_flags = {1'b0, desc_head.incomplete, desc_head.length == 8'd0, desc_head.truncated};

  // bank access, writes first
  logic [3:0] bank_write;
  logic [3:0] bank_read;
  logic       read_go;
  logic       read_busy;
  logic       read_issued;
  logic       read_loaded;
  logic [1:0] issued_bank;
  logic [1:0] loaded_bank;

  assign read_busy = read_issued || read_loaded || rd_valid;
  assign read_go = rd_req && !read_busy && !(wr_en && wr_addr[1:0] == rd_addr[1:0]);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = wr_en && wr_addr[1:0] == 2'(bank);
      bank_read[bank] = read_go && rd_addr[1:0] == 2'(bank);
      bank_men[bank] = bank_write[bank] || bank_read[bank];
      bank_wen[bank] = bank_write[bank];
      bank_ren[bank] = bank_read[bank];
      bank_addr[bank] = bank_write[bank] ? wr_addr[11:2] : rd_addr[11:2];
      bank_din[bank] = wr_data;
    end
  end

  // the macro's clock to output takes most of the cycle, so its data goes straight into
  // a register at the pins and the bank mux works one cycle later
  // The output registers load only in the cycle after a read of their bank, and the
  // read register only in the cycle before rd_valid, which are the only cycles whose
  // data is used; a macro's output holds between its reads.
  logic             read_clk;

  always_ff @(posedge clk) begin
    issued_bank <= rd_addr[1:0];
    loaded_bank <= issued_bank;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_loaded;
    logic bank_clk;

    // the memory self-test compares every read from this register
    assign bank_loaded = (read_issued && issued_bank == 2'(bank)) || bist_capture[bank];

    clock_gate u_gate_bank (
      .clk(clk),
      .enable(bank_loaded),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q[bank] <= bank_dout[bank];
    end
  end

  clock_gate u_gate_read (
    .clk(clk),
    .enable(read_loaded),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= bank_q[loaded_bank];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_loaded <= 1'b0;
      rd_valid <= 1'b0;
    end else if (clear) begin
      read_issued <= 1'b0;
      read_loaded <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= read_go;
      read_loaded <= read_issued;
      rd_valid <= read_loaded;
    end
  end

  // an event checked 4 cycles or more after the allocation that set truncation is
  // truncated until truncation ends by the end condition as the interface states it,
  // or by a clear, and every event checked while it is on is truncated or dropped
  logic trunc_trigger;
  logic trunc_end_rule;
  logic trunc_ended;

  assign trunc_trigger = alloc_count != 2'd0 && occupancy_next > trunc_on;
  assign trunc_end_rule = occupancy < trunc_off && occupancy < trunc_on && free_desc >= desc_min;
  assign trunc_ended = clear || (truncating && trunc_end_rule && !trunc_set);

  property truncation_in_time;
    @(posedge clk) disable iff (!rst_n || clear)
      $past(trunc_trigger, 4) |-> truncating || $past(trunc_ended, 1) || $past(trunc_ended, 2) || $past(trunc_ended, 3);
  endproperty

  property truncation_held;
    @(posedge clk) disable iff (!rst_n || clear)
      truncating && !trunc_end_rule |=> truncating;
  endproperty

  property truncation_applied;
    @(posedge clk) disable iff (!rst_n || clear)
      adm_req && truncating |-> adm_result != ADM_WHOLE;
  endproperty

  assert property (truncation_in_time)
    else $error("evbuf: truncation not on 4 cycles after the allocation that set it");

  assert property (truncation_held)
    else $error("evbuf: truncation ended before its release condition");

  assert property (truncation_applied)
    else $error("evbuf: event admitted whole while truncating");

endmodule
