`timescale 1ns/1ps

module tb_scan_akikiki;

  parameter int CHAIN0 = 1;
  parameter int CHAIN1 = 1;
  parameter int BITS = 512;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic run = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [1:0] done;
  int errors [2];

  always #20 core_clk = !core_clk;

  // the scan inputs share the first sample pad of each polarization
  akikiki u_dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .lhcp_clk (1'b0),
    .lhcp_data({9'd0, scan_in[0]}),
    .rhcp_clk (1'b0),
    .rhcp_data({9'd0, scan_in[1]}),
    .spi_sclk (1'b0),
    .spi_csn  (1'b1),
    .spi_mosi (1'b0),
    .spi_miso (),
    .out_clk  (),
    .out_data (),
    .out_lock (),
    .out_irq  (),
    .scan_out (scan_out)
  );

  scan_chain_check #(.CYCLES(CHAIN0), .BITS(BITS), .NAME("akikiki chain 0")) u_chain0 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[0]),
    .scan_out(scan_out[0]),
    .done    (done[0]),
    .errors  (errors[0])
  );

  scan_chain_check #(.CYCLES(CHAIN1), .BITS(BITS), .NAME("akikiki chain 1")) u_chain1 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[1]),
    .scan_out(scan_out[1]),
    .done    (done[1]),
    .errors  (errors[1])
  );

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge core_clk);
    run = 1'b1;
    wait (&done);
    if (errors[0] != 0 || errors[1] != 0) begin
      $error("FAIL scan_shift akikiki: %0d and %0d bits lost or flipped", errors[0], errors[1]);
    end else begin
      $display("PASS scan_shift akikiki: %0d bits through chains of %0d and %0d cycles", BITS, CHAIN0, CHAIN1);
    end
    $finish;
  end

endmodule
