library (espanola_dcc_slow) {
  time_unit : "1ns";
  type ("lnk_d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("out_d") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("espanola_dcc") {
    pin("clk_core") {
      direction : input;
    }
    bus("lnk_d") {
      bus_type : lnk_d;
      direction : input;
    }
    bus("out_d") {
      bus_type : out_d;
      direction : output;
    }
    pin("spi_miso") {
      direction : input;
    }
  }
}
