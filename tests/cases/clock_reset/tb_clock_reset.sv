`timescale 1ns/1ps
module tb_clock_reset;
  logic core_clk = 0, lhcp_pad = 0, rhcp_pad = 0, sclk_pad = 0, test_mode = 0;
  logic rst_n;
  initial rst_n = 0;
  logic lhcp_soft = 0, rhcp_soft = 0;
  logic [1:0] mode = 0;
  logic lhcp_clk, rhcp_clk, spi_sclk, core_rst_n, l_core, r_core, l_sample, r_sample, l_lost, r_lost, l_feed, r_feed;
  real lhcp_half = 12.5;
  bit lhcp_run = 1;
  int errors = 0;
  longint cycle = 0;

  always #4.255 core_clk = ~core_clk;
  always @(posedge core_clk) cycle++;
  always begin #(lhcp_half); if (lhcp_run) lhcp_pad = ~lhcp_pad; end
  always #12.51 rhcp_pad = ~rhcp_pad;

  clock_reset dut (
    .core_clk(core_clk), .lhcp_clk_pad(lhcp_pad), .rhcp_clk_pad(rhcp_pad), .spi_sclk_pad(sclk_pad),
    .rst_n_pad(rst_n), .test_mode(test_mode), .lhcp_soft_reset(lhcp_soft), .rhcp_soft_reset(rhcp_soft), .mode(mode),
    .lhcp_clk(lhcp_clk), .rhcp_clk(rhcp_clk), .spi_sclk(spi_sclk), .core_rst_n(core_rst_n),
    .lhcp_core_rst_n(l_core), .rhcp_core_rst_n(r_core), .lhcp_sample_rst_n(l_sample), .rhcp_sample_rst_n(r_sample),
    .lhcp_clock_lost(l_lost), .rhcp_clock_lost(r_lost), .lhcp_feeding(l_feed), .rhcp_feeding(r_feed));

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // rhcp never loses its clock here
  always @(posedge core_clk) if (core_rst_n && rst_n) check(!r_lost, "rhcp lost");

  longint last_edge, lost_at, first_edge, back_at;
  always @(lhcp_pad) last_edge = cycle;

  initial begin
    #1;
    check(l_core === 0 && r_core === 0 && l_sample === 0 && core_rst_n === 0, "resets low in reset");
    check(l_lost === 0 && l_feed === 0, "status low in reset");
    #100 rst_n = 1;
    repeat (4) @(posedge core_clk);
    #1 check(core_rst_n && l_core && r_core && l_feed && r_feed, "released after rst_n");
    repeat (4) @(posedge lhcp_clk);
    #1 check(l_sample && r_sample, "sample resets released");

    // 40 MHz clock runs for 10 us without loss
    repeat (1200) @(posedge core_clk);
    check(!l_lost, "lost while running at 40 MHz");

    // stop lhcp for 1 us
    lhcp_run = 0;
    @(posedge l_lost);
    lost_at = cycle;
    $display("lhcp lost %0d cycles after its last edge", lost_at - last_edge);
    check(lost_at - last_edge >= 64 && lost_at - last_edge <= 68, "loss threshold");
    @(posedge core_clk); #1;
    check(!l_core && !l_feed && !l_sample, "polarization reset on loss");
    check(r_core && r_feed && r_sample, "rhcp untouched");
    #1000;

    // return at 4 MHz (2 Msym/s), 125 ns levels
    lhcp_half = 125.0;
    lhcp_run = 1;
    @(lhcp_pad);
    first_edge = cycle;
    @(negedge l_lost);
    back_at = cycle;
    $display("lhcp present %0d cycles after its first edge at 4 MHz", back_at - first_edge);
    check(back_at - first_edge >= 64 && back_at - first_edge <= 72, "return threshold");
    @(posedge core_clk); #1;
    check(l_core && l_feed, "polarization released on return");
    repeat (3) @(posedge lhcp_clk);
    #1 check(l_sample, "sample reset released on return");
    repeat (3000) @(posedge core_clk);
    check(!l_lost, "lost at 4 MHz");

    // bursts with 40-cycle gaps never count as a returned clock
    lhcp_run = 0;
    @(posedge l_lost);
    lhcp_half = 12.5;
    repeat (20) begin
      lhcp_run = 1;
      #150;
      lhcp_run = 0;
      #(40 * 8.51);
      check(l_lost, "returned through gaps of 40 cycles");
    end
    lhcp_run = 1;
    @(negedge l_lost);

    // soft reset
    @(negedge core_clk) lhcp_soft = 1;
    repeat (2) @(posedge core_clk);
    #1 check(!l_core && !l_feed && !l_lost && r_feed, "soft reset");
    @(negedge core_clk) lhcp_soft = 0;
    repeat (2) @(posedge core_clk);
    #1 check(l_core && l_feed, "soft reset release");

    // a mode that leaves a polarization out stops it feeding, without a reset
    @(negedge core_clk) mode = 2'd3;
    repeat (2) @(posedge core_clk);
    #1 check(!l_feed && r_feed && l_core, "rhcp only mode");
    @(negedge core_clk) mode = 2'd2;
    repeat (2) @(posedge core_clk);
    #1 check(l_feed && !r_feed && r_core, "lhcp only mode");
    @(negedge core_clk) mode = 2'd1;
    repeat (2) @(posedge core_clk);
    #1 check(l_feed && r_feed, "both mode");

    // rst_n asserts every reset asynchronously
    @(posedge core_clk); #2 rst_n = 0; #0.5;
    check(!core_rst_n && !l_core && !r_core && !l_sample && !r_sample && !l_feed, "asynchronous rst_n");
    #100 rst_n = 1;

    // test mode: clocks from core_clk, resets straight from rst_n
    test_mode = 1;
    #0.5 check(lhcp_clk === core_clk && rhcp_clk === core_clk && spi_sclk === core_clk, "test clocks");
    rst_n = 0; #0.5 check(!core_rst_n && !l_core && !r_sample, "test mode reset");
    rst_n = 1; #0.5 check(core_rst_n && l_core && r_core && l_sample && r_sample, "test mode release");
    test_mode = 0;

    if (errors == 0) $display("PASS clock_reset");
    else $display("FAIL clock_reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000;
    $display("FAIL clock_reset: time-out");
    $finish;
  end
endmodule
