module espanola_dcc (clk_core, lnk_d, out_d, spi_miso);
  input clk_core;
  input [1:0] lnk_d;
  output [1:0] out_d;
  output spi_miso;
endmodule
