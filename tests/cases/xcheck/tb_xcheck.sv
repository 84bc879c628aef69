`timescale 1ns/1ps

module tb_xcheck;

  localparam real CORE_NS = 8.51;

  // Every reset is asserted asynchronously. The outputs are judged from 8 core cycles after rst_n
  // falls, which is the depth of the sample domain reset behind it: the polarization reset register
  // (one core cycle) and the two-register synchronizer on a 40 MHz sample clock (50 ns).
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int LOCK_CYCLES = 100000;
  // the bit output measures the bit rate for 16,384 core cycles after lock before out_clk starts
  localparam int DATA_CYCLES = 20000;

  logic       core_clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic       lhcp_clk;
  logic [9:0] lhcp_data;
  logic       rhcp_clk;
  logic [9:0] rhcp_data;
  logic       spi_sclk;
  logic       spi_csn;
  logic       spi_mosi;
  wire        spi_miso;
  wire        out_clk;
  wire        out_data;
  wire  [2:0] out_lock;
  wire        out_irq;
  wire  [1:0] scan_out;

  akikiki dut (
    .lhcp_data(lhcp_data),
    .lhcp_clk (lhcp_clk),
    .rhcp_data(rhcp_data),
    .rhcp_clk (rhcp_clk),
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .out_clk  (out_clk),
    .out_data (out_data),
    .out_lock (out_lock),
    .out_irq  (out_irq),
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_out (scan_out)
  );

  // inputs stay unknown for the first nanosecond, like every register
  initial begin
    #1.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    spi_sclk = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b0;
  end

  // clocks
  initial begin
    #1.0;
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  // sample streams of the link, both feeds aligned so that the reset delays fit
  sample_driver lhcp (
    .polarization(1'b0),
    .sample_clk  (lhcp_clk),
    .sample_data (lhcp_data)
  );

  sample_driver rhcp (
    .polarization(1'b1),
    .sample_clk  (rhcp_clk),
    .sample_data (rhcp_data)
  );

  initial begin
    soqpsk_pkg::defaults();
    soqpsk_pkg::feed_ns[1] = 0.0;
    soqpsk_pkg::clock_ppm[1] = 100.0;
    soqpsk_pkg::ready = 1'b1;
    fork
      lhcp.run();
      rhcp.run();
    join_none
  end

  // reset and verdict
  int cycle;
  int unknown_count;
  bit checking;
  int lock_cycle;
  int bit_clocks;

  always @(posedge out_clk) begin
    bit_clocks++;
  end

  initial begin
    cycle = 0;
    unknown_count = 0;
    checking = 1'b0;
    wait (rst_n === 1'b0);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;

    // the output carries data only once the detector is locked
    lock_cycle = 0;
    while (out_lock !== 3'b111 && lock_cycle < LOCK_CYCLES) begin
      @(posedge core_clk);
      lock_cycle++;
    end
    if (out_lock === 3'b111) begin
      $display("lock at %0.2f us", $realtime / 1000.0);
    end else begin
      $display("no lock within %0d core cycles of reset: out_lock %b", LOCK_CYCLES, out_lock);
    end
    bit_clocks = 0;
    repeat (DATA_CYCLES) @(posedge core_clk);
    $display("%0d rising edges of out_clk after lock", bit_clocks);

    if (unknown_count == 0 && out_lock === 3'b111 && bit_clocks > 0) begin
      $display("PASS xcheck: no control output unknown in %0d core cycles from reset", cycle);
    end else begin
      $display("FAIL xcheck: %0d unknown output samples in %0d core cycles from reset", unknown_count, cycle);
      $error("control output unknown after reset, or no data at the output");
    end
    $finish;
  end

  // outputs sampled half a period before each rising edge
  task automatic judge(input string name, input logic [7:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_count++;
        if (unknown_count <= 40) begin
          $display("unknown %s[%0d] = %b at %0.2f ns, core cycle %0d", name, bit_index, value[bit_index], $realtime, cycle);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      judge("out_clk", {7'b0, out_clk}, 1);
      judge("out_data", {7'b0, out_data}, 1);
      judge("out_lock", {5'b0, out_lock}, 3);
      judge("out_irq", {7'b0, out_irq}, 1);
      judge("spi_miso", {7'b0, spi_miso}, 1);
      judge("scan_out", {6'b0, scan_out}, 2);
    end
  end

endmodule
