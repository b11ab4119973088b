module test_ctrl (
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] phase,
  output logic [3:0] group_enable
);

  logic shift;

  assign shift = test_mode & scan_en;

  // gray phase 00, 01, 11, 10 opens groups 0 to 3 in turn during shift
  assign group_enable[0] = !shift | (phase == 2'b00);
  assign group_enable[1] = !shift | (phase == 2'b01);
  assign group_enable[2] = !shift | (phase == 2'b11);
  assign group_enable[3] = !shift | (phase == 2'b10);

endmodule
