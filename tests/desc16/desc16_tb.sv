`timescale 1ns/1ps

module desc16_tb;

  espanola_dcc_tb bench ();

  // the bench itself overrides nothing, so the smallest descriptor count is set from here
  defparam bench.dut.DESC_ENTRIES = 16;

endmodule
