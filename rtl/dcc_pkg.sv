package dcc_pkg;

  // link format
  localparam int LINKS = 8;
  localparam int PACKET_WORDS = 40;
  localparam int CHANNELS = 37;
  localparam logic [31:0] LINK_IDLE = 32'h1ACF_FC1D;
  localparam logic [7:0] LINK_MARKER = 8'hA5;

  // staging slots
  localparam int SLOTS = 6;
  localparam int SLOT_WORDS = 41;

  // slot status codes
  localparam logic [2:0] ST_COMPLETE = 3'd0;
  localparam logic [2:0] ST_SHORT = 3'd1;
  localparam logic [2:0] ST_LATE = 3'd2;
  localparam logic [2:0] ST_MISSING = 3'd3;
  localparam logic [2:0] ST_UNALIGNED = 3'd4;
  localparam logic [2:0] ST_DISABLED = 3'd5;

  // event buffer
  localparam int BUFFER_WORDS = 4096;
  localparam int EVENT_MAX_WORDS = 168;
  localparam int EVENT_MIN_WORDS = 16;

  // admission result
  localparam logic [1:0] ADM_WHOLE = 2'd0;
  localparam logic [1:0] ADM_TRUNCATED = 2'd1;
  localparam logic [1:0] ADM_DROPPED = 2'd2;

  // output format
  localparam logic [15:0] OUT_IDLE = 16'hBCBC;
  localparam logic [7:0] HEADER_MARKER = 8'hEB;
  localparam logic [7:0] TRAILER_MARKER = 8'hED;

  // register addresses
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_LINK_TIMEOUT = 7'h03;
  localparam logic [6:0] REG_TRUNC_ON = 7'h04;
  localparam logic [6:0] REG_TRUNC_OFF = 7'h05;
  localparam logic [6:0] REG_DESC_MIN = 7'h06;
  localparam logic [6:0] REG_COEF_ADDR = 7'h07;
  localparam logic [6:0] REG_COEF_DATA = 7'h08;
  localparam logic [6:0] REG_COEF_CMD = 7'h09;
  localparam logic [6:0] REG_EVENTS = 7'h0A;
  localparam logic [6:0] REG_DROPPED = 7'h0B;
  localparam logic [6:0] REG_TRUNCATED = 7'h0C;
  localparam logic [6:0] REG_TRIG_REFUSED = 7'h0D;
  localparam logic [6:0] REG_OCCUPANCY = 7'h0E;
  localparam logic [6:0] REG_CYCLES_MAX = 7'h0F;
  localparam logic [6:0] REG_LINK_ERRORS = 7'h10;
  localparam logic [6:0] REG_MBIST_CTRL = 7'h18;
  localparam logic [6:0] REG_MBIST_RANGE = 7'h19;
  localparam logic [6:0] REG_MBIST_DIAG = 7'h1A;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h1B;
  localparam logic [6:0] REG_MBIST_CYCLES = 7'h1C;
  localparam logic [31:0] CHIP_ID = 32'hDCC0_0004;

  // memory self-test
  localparam int MBIST_MACROS = 9;
  localparam int MBIST_BACKGROUNDS = 7;
  localparam int MBIST_LAST_ELEMENT = 5;

endpackage
