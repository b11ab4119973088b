module reset_mux (
  input  logic rst_func_n,
  input  logic rst_test_n,
  input  logic select_test,
  output logic rst_n
);

  // a cell of its own, so that the functional reset stays a plain path once test_mode is held
  sg13g2_mux2_1 u_cell (
    .A0(rst_func_n),
    .A1(rst_test_n),
    .S(select_test),
    .X(rst_n)
  );

endmodule
