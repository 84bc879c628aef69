`timescale 1ns/1ps

module tb_scan_trellis;

  parameter int CHAIN0 = 1;
  parameter int CHAIN1 = 1;
  parameter int BITS = 512;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic run = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [1:0] done;
  int errors [2];

  always #20 core_clk = !core_clk;

  trellis u_dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_ontime (1'b0),
    .in_i      (12'd0),
    .in_q      (12'd0),
    .in_tag    (18'd0),
    .dec_valid (),
    .dec_bit   (),
    .dec_parity(),
    .dec_err   (),
    .dec_tag   (),
    .out_valid (),
    .out_bit   ()
  );

  scan_chain_check #(.CYCLES(CHAIN0), .BITS(BITS), .NAME("trellis chain 0")) u_chain0 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[0]),
    .scan_out(scan_out[0]),
    .done    (done[0]),
    .errors  (errors[0])
  );

  scan_chain_check #(.CYCLES(CHAIN1), .BITS(BITS), .NAME("trellis chain 1")) u_chain1 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[1]),
    .scan_out(scan_out[1]),
    .done    (done[1]),
    .errors  (errors[1])
  );

  initial begin
    scan_en = 1'b1;
    repeat (2) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);
    run = 1'b1;
    wait (&done);
    if (errors[0] != 0 || errors[1] != 0) begin
      $error("FAIL scan_shift trellis: %0d and %0d bits lost or flipped", errors[0], errors[1]);
    end else begin
      $display("PASS scan_shift trellis: %0d bits through chains of %0d and %0d cycles", BITS, CHAIN0, CHAIN1);
    end
    $finish;
  end

endmodule
