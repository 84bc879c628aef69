`timescale 1ns/1ps

module tb_scan_akikiki;

  parameter int CHAIN0 = 1;
  parameter int CHAIN1 = 1;
  parameter int BITS = 512;
  parameter int DRIVE = 10;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic run = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [1:0] done;
  int errors [2];
  int captured [2];

  logic [8:0] lhcp_rest = '0;
  logic [8:0] rhcp_rest = '0;
  logic lhcp_clk = 1'b0;
  logic rhcp_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;

  always #20 core_clk = !core_clk;

  task automatic tester_cycle();
    @(posedge core_clk);
    #(DRIVE);
  endtask

  // The other inputs take random levels at the drive time of every cycle, so a shift that
  // depends on any of them fails.
  always begin
    tester_cycle();
    {lhcp_rest, rhcp_rest} = 18'($urandom);
    {lhcp_clk, rhcp_clk, spi_sclk, spi_csn, spi_mosi} = 5'($urandom);
  end

  // the scan inputs share the first sample pad of each polarization
  akikiki u_dut (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .lhcp_clk (lhcp_clk),
    .lhcp_data({lhcp_rest, scan_in[0]}),
    .rhcp_clk (rhcp_clk),
    .rhcp_data({rhcp_rest, scan_in[1]}),
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (),
    .out_clk  (),
    .out_data (),
    .out_lock (),
    .out_irq  (),
    .scan_out (scan_out)
  );

  scan_chain_check #(.CYCLES(CHAIN0), .BITS(BITS), .DRIVE(DRIVE), .NAME("akikiki chain 0")) u_chain0 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[0]),
    .scan_out(scan_out[0]),
    .done    (done[0]),
    .errors  (errors[0]),
    .captured(captured[0])
  );

  scan_chain_check #(.CYCLES(CHAIN1), .BITS(BITS), .DRIVE(DRIVE), .NAME("akikiki chain 1")) u_chain1 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[1]),
    .scan_out(scan_out[1]),
    .done    (done[1]),
    .errors  (errors[1]),
    .captured(captured[1])
  );

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (2) tester_cycle();
    rst_n = 1'b1;
    run = 1'b1;
    wait (&done);
    run = 1'b0;
    wait (!(|done));

    // one capture cycle
    tester_cycle();
    scan_en = 1'b0;
    tester_cycle();
    scan_en = 1'b1;
    run = 1'b1;
    wait (&done);

    if (errors[0] != 0 || errors[1] != 0) begin
      $error("FAIL scan_shift akikiki at %0d ns: %0d and %0d bits lost or flipped", DRIVE, errors[0], errors[1]);
    end else if (captured[0] == 0 || captured[1] == 0) begin
      $error("FAIL scan_shift akikiki at %0d ns: the capture cycle changed %0d and %0d bits", DRIVE, captured[0],
             captured[1]);
    end else begin
      $display("PASS scan_shift akikiki at %0d ns: %0d bits through chains of %0d and %0d cycles before and after a capture cycle that changed %0d and %0d bits",
               DRIVE, BITS, CHAIN0, CHAIN1, captured[0], captured[1]);
    end
    $finish;
  end

endmodule
