module espanola_dcc #(
  parameter int DESC_ENTRIES = 48
) (
  input  wire [31:0] lnk_d,
  input  wire lnk_frame,
  input  wire lnk_clk,
  output wire [15:0] out_d,
  output wire out_frame,
  output wire out_busy,
  output wire out_clk,
  input  wire clk_core,
  input  wire rst_n,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  output wire spi_miso,
  input  wire test_mode,
  input  wire scan_en
);

  logic [31:0] core_lnk_d;
  logic core_lnk_frame;
  logic core_lnk_clk;
  logic core_clk_core;
  logic core_rst_n;
  logic core_spi_sclk;
  logic core_spi_cs_n;
  logic core_spi_mosi;
  logic core_test_mode;
  logic core_scan_en;
  logic [15:0] core_out_d;
  logic core_out_frame;
  logic core_out_busy;
  logic core_out_clk;
  logic core_spi_miso;
  logic core_spi_miso_oe;

  // link inputs
  sg13g2_IOPadIn u_pad_lnk_d_0 (.pad(lnk_d[0]), .p2c(core_lnk_d[0]));
  sg13g2_IOPadIn u_pad_lnk_d_1 (.pad(lnk_d[1]), .p2c(core_lnk_d[1]));
  sg13g2_IOPadIn u_pad_lnk_d_2 (.pad(lnk_d[2]), .p2c(core_lnk_d[2]));
  sg13g2_IOPadIn u_pad_lnk_d_3 (.pad(lnk_d[3]), .p2c(core_lnk_d[3]));
  sg13g2_IOPadIn u_pad_lnk_d_4 (.pad(lnk_d[4]), .p2c(core_lnk_d[4]));
  sg13g2_IOPadIn u_pad_lnk_d_5 (.pad(lnk_d[5]), .p2c(core_lnk_d[5]));
  sg13g2_IOPadIn u_pad_lnk_d_6 (.pad(lnk_d[6]), .p2c(core_lnk_d[6]));
  sg13g2_IOPadIn u_pad_lnk_d_7 (.pad(lnk_d[7]), .p2c(core_lnk_d[7]));
  sg13g2_IOPadIn u_pad_lnk_d_8 (.pad(lnk_d[8]), .p2c(core_lnk_d[8]));
  sg13g2_IOPadIn u_pad_lnk_d_9 (.pad(lnk_d[9]), .p2c(core_lnk_d[9]));
  sg13g2_IOPadIn u_pad_lnk_d_10 (.pad(lnk_d[10]), .p2c(core_lnk_d[10]));
  sg13g2_IOPadIn u_pad_lnk_d_11 (.pad(lnk_d[11]), .p2c(core_lnk_d[11]));
  sg13g2_IOPadIn u_pad_lnk_d_12 (.pad(lnk_d[12]), .p2c(core_lnk_d[12]));
  sg13g2_IOPadIn u_pad_lnk_d_13 (.pad(lnk_d[13]), .p2c(core_lnk_d[13]));
  sg13g2_IOPadIn u_pad_lnk_d_14 (.pad(lnk_d[14]), .p2c(core_lnk_d[14]));
  sg13g2_IOPadIn u_pad_lnk_d_15 (.pad(lnk_d[15]), .p2c(core_lnk_d[15]));
  sg13g2_IOPadIn u_pad_lnk_d_16 (.pad(lnk_d[16]), .p2c(core_lnk_d[16]));
  sg13g2_IOPadIn u_pad_lnk_d_17 (.pad(lnk_d[17]), .p2c(core_lnk_d[17]));
  sg13g2_IOPadIn u_pad_lnk_d_18 (.pad(lnk_d[18]), .p2c(core_lnk_d[18]));
  sg13g2_IOPadIn u_pad_lnk_d_19 (.pad(lnk_d[19]), .p2c(core_lnk_d[19]));
  sg13g2_IOPadIn u_pad_lnk_d_20 (.pad(lnk_d[20]), .p2c(core_lnk_d[20]));
  sg13g2_IOPadIn u_pad_lnk_d_21 (.pad(lnk_d[21]), .p2c(core_lnk_d[21]));
  sg13g2_IOPadIn u_pad_lnk_d_22 (.pad(lnk_d[22]), .p2c(core_lnk_d[22]));
  sg13g2_IOPadIn u_pad_lnk_d_23 (.pad(lnk_d[23]), .p2c(core_lnk_d[23]));
  sg13g2_IOPadIn u_pad_lnk_d_24 (.pad(lnk_d[24]), .p2c(core_lnk_d[24]));
  sg13g2_IOPadIn u_pad_lnk_d_25 (.pad(lnk_d[25]), .p2c(core_lnk_d[25]));
  sg13g2_IOPadIn u_pad_lnk_d_26 (.pad(lnk_d[26]), .p2c(core_lnk_d[26]));
  sg13g2_IOPadIn u_pad_lnk_d_27 (.pad(lnk_d[27]), .p2c(core_lnk_d[27]));
  sg13g2_IOPadIn u_pad_lnk_d_28 (.pad(lnk_d[28]), .p2c(core_lnk_d[28]));
  sg13g2_IOPadIn u_pad_lnk_d_29 (.pad(lnk_d[29]), .p2c(core_lnk_d[29]));
  sg13g2_IOPadIn u_pad_lnk_d_30 (.pad(lnk_d[30]), .p2c(core_lnk_d[30]));
  sg13g2_IOPadIn u_pad_lnk_d_31 (.pad(lnk_d[31]), .p2c(core_lnk_d[31]));
  sg13g2_IOPadIn u_pad_lnk_frame (.pad(lnk_frame), .p2c(core_lnk_frame));
  sg13g2_IOPadIn u_pad_lnk_clk (.pad(lnk_clk), .p2c(core_lnk_clk));

  // output port
  sg13g2_IOPadOut16mA u_pad_out_d_0 (.pad(out_d[0]), .c2p(core_out_d[0]));
  sg13g2_IOPadOut16mA u_pad_out_d_1 (.pad(out_d[1]), .c2p(core_out_d[1]));
  sg13g2_IOPadOut16mA u_pad_out_d_2 (.pad(out_d[2]), .c2p(core_out_d[2]));
  sg13g2_IOPadOut16mA u_pad_out_d_3 (.pad(out_d[3]), .c2p(core_out_d[3]));
  sg13g2_IOPadOut16mA u_pad_out_d_4 (.pad(out_d[4]), .c2p(core_out_d[4]));
  sg13g2_IOPadOut16mA u_pad_out_d_5 (.pad(out_d[5]), .c2p(core_out_d[5]));
  sg13g2_IOPadOut16mA u_pad_out_d_6 (.pad(out_d[6]), .c2p(core_out_d[6]));
  sg13g2_IOPadOut16mA u_pad_out_d_7 (.pad(out_d[7]), .c2p(core_out_d[7]));
  sg13g2_IOPadOut16mA u_pad_out_d_8 (.pad(out_d[8]), .c2p(core_out_d[8]));
  sg13g2_IOPadOut16mA u_pad_out_d_9 (.pad(out_d[9]), .c2p(core_out_d[9]));
  sg13g2_IOPadOut16mA u_pad_out_d_10 (.pad(out_d[10]), .c2p(core_out_d[10]));
  sg13g2_IOPadOut16mA u_pad_out_d_11 (.pad(out_d[11]), .c2p(core_out_d[11]));
  sg13g2_IOPadOut16mA u_pad_out_d_12 (.pad(out_d[12]), .c2p(core_out_d[12]));
  sg13g2_IOPadOut16mA u_pad_out_d_13 (.pad(out_d[13]), .c2p(core_out_d[13]));
  sg13g2_IOPadOut16mA u_pad_out_d_14 (.pad(out_d[14]), .c2p(core_out_d[14]));
  sg13g2_IOPadOut16mA u_pad_out_d_15 (.pad(out_d[15]), .c2p(core_out_d[15]));
  sg13g2_IOPadOut16mA u_pad_out_frame (.pad(out_frame), .c2p(core_out_frame));
  sg13g2_IOPadOut16mA u_pad_out_busy (.pad(out_busy), .c2p(core_out_busy));
  sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(core_out_clk));

  // control and spi
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_oe));

  // supplies
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();

  dcc_core #(
    .DESC_ENTRIES(DESC_ENTRIES)
  ) u_core (
    .clk_core(core_clk_core),
    .lnk_clk(core_lnk_clk),
    .spi_sclk(core_spi_sclk),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .lnk_d(core_lnk_d),
    .lnk_frame(core_lnk_frame),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .out_d(core_out_d),
    .out_frame(core_out_frame),
    .out_busy(core_out_busy),
    .out_clk(core_out_clk),
    .spi_miso(core_spi_miso),
    .spi_miso_oe(core_spi_miso_oe)
  );

endmodule
