module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell u_sync (
    .clk  (clk),
    .rst_n(rst_n_in),
    .d    (1'b1),
    .q    (released)
  );

  // scan needs the reset on a pin; one mux cell, so that the reset cannot pulse
  reset_mux u_bypass (
    .rst_n_func(released),
    .rst_n_test(rst_n_in),
    .select    (test_mode),
    .rst_n_out (rst_n_out)
  );

endmodule
