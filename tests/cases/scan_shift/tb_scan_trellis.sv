`timescale 1ns/1ps

module tb_scan_trellis;

  parameter int CHAIN0 = 1;
  parameter int CHAIN1 = 1;
  parameter int BITS = 512;
  parameter int DRIVE = 10;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic run = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [1:0] done;
  int errors [2];
  int captured [2];

  logic in_valid = 1'b0;
  logic in_ontime = 1'b0;
  logic [11:0] in_i = '0;
  logic [11:0] in_q = '0;
  logic [17:0] in_tag = '0;

  always #20 core_clk = !core_clk;

  task automatic tester_cycle();
    @(posedge core_clk);
    #(DRIVE);
  endtask

  // The other inputs take random levels at the drive time of every cycle, so a shift that
  // depends on any of them fails.
  always begin
    tester_cycle();
    {in_valid, in_ontime, in_i} = 14'($urandom);
    {in_q, in_tag} = 30'($urandom);
  end

  trellis u_dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ontime (in_ontime),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_tag    (in_tag),
    .dec_valid (),
    .dec_bit   (),
    .dec_parity(),
    .dec_err   (),
    .dec_tag   (),
    .out_valid (),
    .out_bit   ()
  );

  scan_chain_check #(.CYCLES(CHAIN0), .BITS(BITS), .DRIVE(DRIVE), .NAME("trellis chain 0")) u_chain0 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[0]),
    .scan_out(scan_out[0]),
    .done    (done[0]),
    .errors  (errors[0]),
    .captured(captured[0])
  );

  scan_chain_check #(.CYCLES(CHAIN1), .BITS(BITS), .DRIVE(DRIVE), .NAME("trellis chain 1")) u_chain1 (
    .clk     (core_clk),
    .run     (run),
    .scan_in (scan_in[1]),
    .scan_out(scan_out[1]),
    .done    (done[1]),
    .errors  (errors[1]),
    .captured(captured[1])
  );

  initial begin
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
      $error("FAIL scan_shift trellis at %0d ns: %0d and %0d bits lost or flipped", DRIVE, errors[0], errors[1]);
    end else if (captured[0] == 0 || captured[1] == 0) begin
      $error("FAIL scan_shift trellis at %0d ns: the capture cycle changed %0d and %0d bits", DRIVE, captured[0],
             captured[1]);
    end else begin
      $display("PASS scan_shift trellis at %0d ns: %0d bits through chains of %0d and %0d cycles before and after a capture cycle that changed %0d and %0d bits",
               DRIVE, BITS, CHAIN0, CHAIN1, captured[0], captured[1]);
    end
    $finish;
  end

endmodule
