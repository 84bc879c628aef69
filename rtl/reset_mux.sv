module reset_mux (
  input  logic rst_n_func,
  input  logic rst_n_test,
  input  logic select,
  output logic rst_n_out
);

  sg13g2_mux2_2 u_cell (
    .A0(rst_n_func),
    .A1(rst_n_test),
    .S (select),
    .X (rst_n_out)
  );

endmodule
