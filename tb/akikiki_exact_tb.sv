`timescale 1ns/1ps

module akikiki_exact_tb;

  // register map
  localparam logic [14:0] CONTROL = 15'h0001;
  localparam logic [14:0] LHCP_DELAY = 15'h0002;
  localparam logic [14:0] RHCP_DELAY = 15'h0003;
  localparam logic [14:0] LOOP_CONFIG = 15'h0004;
  localparam logic [14:0] CAPTURE = 15'h0005;
  localparam logic [14:0] CAPTURE_COUNT = 15'h0006;
  localparam logic [14:0] IRQ_STATUS = 15'h0008;
  localparam logic [14:0] IRQ_MASK = 15'h0009;
  localparam logic [14:0] LHCP_TRACK = 15'h000A;
  localparam logic [14:0] RHCP_TRACK = 15'h000B;
  localparam logic [14:0] LHCP_MEMORY = 15'h1000;
  localparam logic [14:0] RHCP_MEMORY = 15'h1200;

  localparam logic [31:0] LOOP_CONFIG_RESET = 32'h00154d28;
  localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h01;
  localparam logic [31:0] IRQ_LOCK_CHANGE = 32'h08;
  localparam logic [31:0] TRACK_RESET = 32'h00000400;

  localparam real TEST_PERIOD_NS = 40.0;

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
    .lhcp_data (lhcp_data),
    .lhcp_clk  (lhcp_clk),
    .rhcp_data (rhcp_data),
    .rhcp_clk  (rhcp_clk),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_lock  (out_lock),
    .out_irq   (out_irq),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_out  (scan_out)
  );

  pattern_driver lhcp (
    .sample_clk  (lhcp_clk),
    .sample_data (lhcp_data)
  );

  pattern_driver rhcp (
    .sample_clk  (rhcp_clk),
    .sample_data (rhcp_data)
  );

  // the host drives the SPI pins, except in a frame that the bench shapes by hand
  logic host_sclk;
  logic host_csn;
  logic host_mosi;
  logic manual;
  logic manual_sclk;
  logic manual_csn;
  logic manual_mosi;

  assign spi_sclk = manual ? manual_sclk : host_sclk;
  assign spi_csn = manual ? manual_csn : host_csn;
  assign spi_mosi = manual ? manual_mosi : host_mosi;

  spi_host spi (
    .spi_sclk (host_sclk),
    .spi_csn  (host_csn),
    .spi_mosi (host_mosi),
    .spi_miso (spi_miso)
  );

  string test;
  real period_ns;
  real core_period_ns;
  real limit_us;
  int failures;

  // lock flags seen high while the bench watches
  logic [2:0] lock_seen;
  bit watching;

  always @(out_lock)
    if (watching)
      lock_seen |= out_lock;

  task automatic run_core_clock();
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic watchdog();
    #(limit_us * 1000.0);
    $display("ERROR watchdog: test %s still running at %0.1f us", test, $realtime / 1000.0);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("ERROR %s at %0.2f us", message, now_us());
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic pause_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic write_reg(input logic [14:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic read_reg(input logic [14:0] address, output logic [31:0] data);
    spi.read_value(address, data);
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hffffffff);
    spi.expect_read(address, expected, mask);
  endtask

  task automatic wait_lock(input logic [2:0] flags, input real timeout_us, input string what);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while ((out_lock & flags) != flags && $realtime < deadline)
      #(50.0);
    if ((out_lock & flags) != flags)
      fail($sformatf("%s: lock flags %b, waited for %b", what, out_lock, flags));
    else
      $display("%s: lock %b at %0.2f us", what, out_lock, now_us());
  endtask

  // datapath arithmetic

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic longint signed10(input logic [9:0] word);
    return longint'($signed(word));
  endfunction

  function automatic longint sine_entry(input int index);
    return longint'($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * (index + 0.5) / 1024.0) + 0.5));
  endfunction

  // interpolant at mu = 0 of one AGC output word
  function automatic longint interpolant(input longint agc_word);
    return saturate((agc_word + 8) >>> 4, 12);
  endfunction

  // derotation at phase 0 and the reset weight of 1,024, as written to a capture word
  function automatic logic [31:0] capture_word(input longint in_phase, input longint quadrature);
    longint cosine;
    longint sine;
    longint rotated_i;
    longint rotated_q;
    longint weighted_i;
    longint weighted_q;
    cosine = sine_entry(255);
    sine = sine_entry(0);
    rotated_i = saturate((in_phase * cosine + quadrature * sine + 1024) >>> 11, 12);
    rotated_q = saturate((quadrature * cosine - in_phase * sine + 1024) >>> 11, 12);
    weighted_i = saturate((rotated_i * 1024 + 1024) >>> 11, 12);
    weighted_q = saturate((rotated_q * 1024 + 1024) >>> 11, 12);
    return {16'(weighted_i), 16'(weighted_q)};
  endfunction

  // The first two interpolants after a restart are the first two samples, taken before any
  // decision or timing error has returned, so their capture words follow from the front end alone.
  task automatic expected_words(input logic [9:0] first_i, input logic [9:0] first_q,
                                input logic [9:0] second_i, input logic [9:0] second_q, input int agc_shift,
                                output logic [31:0] word0, output logic [31:0] word1);
    longint dc_i;
    longint dc_q;
    longint d_i;
    longint d_q;
    longint gain;
    longint y_i;
    longint y_q;
    longint error;

    // first sample, DC estimate and gain from reset
    d_i = saturate(signed10(first_i), 12);
    d_q = saturate(signed10(first_q), 12);
    dc_i = saturate(d_i, 22);
    dc_q = saturate(d_q, 22);
    gain = 32'h100000;
    y_i = saturate((d_i * (gain >> 12)) >>> 4, 16);
    y_q = saturate((d_q * (gain >> 12)) >>> 4, 16);
    word0 = capture_word(interpolant(y_i), interpolant(y_q));

    error = 12288 - ((y_i < 0 ? -y_i : y_i) + (y_q < 0 ? -y_q : y_q));
    gain = gain + (error >>> agc_shift);
    if (gain < 4096)
      gain = 4096;
    if (gain > 24'hffffff)
      gain = 24'hffffff;

    // second sample
    d_i = saturate(signed10(second_i) - (dc_i >>> 10), 12);
    d_q = saturate(signed10(second_q) - (dc_q >>> 10), 12);
    y_i = saturate((d_i * (gain >> 12)) >>> 4, 16);
    y_q = saturate((d_q * (gain >> 12)) >>> 4, 16);
    word1 = capture_word(interpolant(y_i), interpolant(y_q));
  endtask

  // tests

  // A polarization restarts alone with a 200-sample delay and a capture armed straight after
  // its release. The delay must fill before the first interpolant leaves, which leaves time
  // for the arming frame, so words 0 and 1 are the first two samples after the restart.
  task automatic restart_capture(input int p, input logic [9:0] a_i, input logic [9:0] a_q,
                                 input logic [9:0] b_i, input logic [9:0] b_q, input int agc_shift);
    string name;
    logic [31:0] mode_bits;
    logic [31:0] state;
    logic [31:0] counts;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] ab0;
    logic [31:0] ab1;
    logic [31:0] ba0;
    logic [31:0] ba1;

    name = $sformatf("%s restart with %0d,%0d and %0d,%0d, AGC_SHIFT %0d", p == 0 ? "LHCP" : "RHCP",
                     signed10(a_i), signed10(a_q), signed10(b_i), signed10(b_q), agc_shift);
    mode_bits = p == 0 ? 32'h8 : 32'hc;
    write_reg(CONTROL, mode_bits | (32'h1 << p));
    if (p == 0) begin
      lhcp.first_i = a_i;
      lhcp.first_q = a_q;
      lhcp.second_i = b_i;
      lhcp.second_q = b_q;
      lhcp.kind = lhcp.ALTERNATE;
    end else begin
      rhcp.first_i = a_i;
      rhcp.first_q = a_q;
      rhcp.second_i = b_i;
      rhcp.second_q = b_q;
      rhcp.kind = rhcp.ALTERNATE;
    end
    write_reg(LOOP_CONFIG, (LOOP_CONFIG_RESET & 32'hff0fffff) | (32'(agc_shift) << 20));
    write_reg(p == 0 ? LHCP_DELAY : RHCP_DELAY, 200);
    write_reg(IRQ_STATUS, 32'h1f);

    write_reg(CONTROL, mode_bits);
    write_reg(CAPTURE, 32'h1);
    while (!out_irq)
      #(50.0);

    read_reg(CAPTURE, state);
    read_reg(CAPTURE_COUNT, counts);
    check(state[3:2] == 2'b11 && counts == (p == 0 ? 32'h00000200 : 32'h02000000),
          $sformatf("%s: CAPTURE 0x%02h CAPTURE_COUNT 0x%08h", name, state[5:0], counts));
    read_reg(p == 0 ? LHCP_MEMORY : RHCP_MEMORY, word0);
    read_reg((p == 0 ? LHCP_MEMORY : RHCP_MEMORY) + 15'd1, word1);

    // the pattern alternates, and either sample can be the first after the restart
    expected_words(a_i, a_q, b_i, b_q, agc_shift, ab0, ab1);
    expected_words(b_i, b_q, a_i, a_q, agc_shift, ba0, ba1);
    $display("%s: words 0x%08h 0x%08h, expected 0x%08h 0x%08h or 0x%08h 0x%08h", name, word0, word1,
             ab0, ab1, ba0, ba1);
    check((word0 == ab0 && word1 == ab1) || (word0 == ba0 && word1 == ba1),
          $sformatf("%s: first capture words differ from the datapath arithmetic", name));
  endtask

  task automatic test_first_words();
    write_reg(IRQ_MASK, IRQ_CAPTURE_DONE);
    for (int p = 0; p < 2; p++) begin
      // small values, a value with the gain falling, and negative first samples
      restart_capture(p, 10'sd23, 10'sd21, 10'sd22, 10'sd86, 1);
      restart_capture(p, 10'sd490, -10'sd470, -10'sd3, 10'sd2, 0);
      restart_capture(p, -10'sd150, -10'sd363, 10'sd331, -10'sd58, 4);
    end
  endtask

  // With zero samples every branch metric is -ENERGY >>> 9, every state ties, the lowest state
  // wins and each early decision is -1. No on-axis value of 0 agrees with it, and each error is a
  // whole REF0 value, so no lock flag may rise, and no phase or gain error moves either tracker.
  // Noise alone must not lock the detector either.
  task automatic test_idle();
    write_reg(IRQ_STATUS, 32'h1f);
    lock_seen = '0;
    watching = 1'b1;
    pause_us(60.0);
    watching = 1'b0;
    check(lock_seen == 3'b000, $sformatf("zero input: lock flags %b rose", lock_seen));
    expect_reg(IRQ_STATUS, 32'h0, IRQ_LOCK_CHANGE);
    expect_reg(LHCP_TRACK, TRACK_RESET);
    expect_reg(RHCP_TRACK, TRACK_RESET);

    lhcp.sigma = 120.0;
    rhcp.sigma = 120.0;
    lhcp.kind = lhcp.NOISE;
    rhcp.kind = rhcp.NOISE;
    lock_seen = '0;
    watching = 1'b1;
    pause_us(80.0);
    watching = 1'b0;
    check(lock_seen == 3'b000, $sformatf("noise alone: lock flags %b rose", lock_seen));
  endtask

  // Both polarizations carry the same link on one sample clock, without noise, and leave reset in the
  // same cycle. Every unit treats the two alike, so each captured pair must hold two equal words.
  task automatic test_symmetry();
    logic [31:0] counts;
    logic [31:0] left;
    logic [31:0] right;
    int differences;
    soqpsk_pkg::noise_sigma[0] = 0.0;
    lhcp.kind = lhcp.LINK;
    rhcp.kind = rhcp.LINK;
    write_reg(IRQ_MASK, IRQ_CAPTURE_DONE);
    wait_lock(3'b111, 400.0, "symmetry");
    pause_us(20.0);

    write_reg(IRQ_STATUS, 32'h1f);
    write_reg(CAPTURE, 32'h1);
    while (!out_irq)
      #(50.0);
    read_reg(CAPTURE_COUNT, counts);
    check(counts == 32'h02000200, $sformatf("symmetry: CAPTURE_COUNT 0x%08h", counts));

    differences = 0;
    for (int i = 0; i < 32; i++) begin
      read_reg(LHCP_MEMORY + 15'(i), left);
      read_reg(RHCP_MEMORY + 15'(i), right);
      if (left != right) begin
        differences++;
        $display("symmetry: word %0d LHCP 0x%08h RHCP 0x%08h", i, left, right);
      end
    end
    check(differences == 0, $sformatf("symmetry: %0d of 32 captured pairs differ", differences));
  endtask

  // rst_n rises in test mode with a frame open on spi_csn, and the chip leaves test mode before the
  // next core_clk edge. The frame saw rst_n low, so it must be dropped although it goes on.
  task automatic frame_by_hand(input logic [47:0] frame_bits);
    for (int i = 47; i >= 0; i--) begin
      manual_mosi = frame_bits[i];
      #(20.0);
      manual_sclk = 1'b1;
      #(20.0);
      manual_sclk = 1'b0;
    end
    #(20.0);
  endtask

  task automatic test_mode_exit();
    manual = 1'b1;
    manual_sclk = 1'b0;
    manual_csn = 1'b0;
    manual_mosi = 1'b0;
    repeat (8) @(posedge core_clk);
    #(5.0);
    rst_n = 1'b1;
    #(5.0);
    test_mode = 1'b0;
    core_period_ns = period_ns;
    pause_us(1.0);
    frame_by_hand({1'b0, IRQ_MASK, 32'h0000001f});
    manual_csn = 1'b1;
    #(100.0);
    manual = 1'b0;
    expect_reg(IRQ_MASK, 32'h0);
    write_reg(IRQ_MASK, 32'h15);
    expect_reg(IRQ_MASK, 32'h15);
  endtask

  // A read is answered only if the core returns it within the 8 turnaround bits. With the core
  // clock at a tenth of its rate the answer is late, so the status is bit 5 and the data 0.
  // A read frame of 72 bits then shows spi_miso low after the status.
  task automatic test_late_read();
    logic [31:0] data;
    logic [7:0] status;
    logic [71:0] received;
    core_period_ns = 10.0 * period_ns;
    pause_us(2.0);
    spi.read(15'h0000, data, status);
    check(data == 32'h0 && status == 8'h20, $sformatf("late read gave 0x%08h status 0x%02h", data, status));
    core_period_ns = period_ns;
    pause_us(1.0);

    manual = 1'b1;
    manual_sclk = 1'b0;
    manual_mosi = 1'b1;
    manual_csn = 1'b0;
    for (int i = 71; i >= 0; i--) begin
      manual_mosi = i == 71;
      #(20.0);
      manual_sclk = 1'b1;
      received[i] = spi_miso;
      #(20.0);
      manual_sclk = 1'b0;
    end
    #(20.0);
    manual_csn = 1'b1;
    #(100.0);
    manual = 1'b0;
    check(received[55:0] == {8'h00, 32'h414b4b31, 8'h80, 8'h00},
          $sformatf("72-bit read of ID gave 0x%02h, data 0x%08h, status 0x%02h and 0x%02h after it",
                    received[55:48], received[47:16], received[15:8], received[7:0]));
  endtask

  initial begin
    int seed;
    core_clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    manual = 1'b0;
    manual_sclk = 1'b0;
    manual_csn = 1'b1;
    manual_mosi = 1'b0;
    watching = 1'b0;
    lock_seen = '0;
    failures = 0;
    if (!$value$plusargs("test=%s", test))
      test = "first_words";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    soqpsk_pkg::defaults();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    core_period_ns = period_ns;
    limit_us = 1000.0;
    $display("test %s, seed %0d, core period %0.2f ns", test, seed, period_ns);

    if (test == "mode_exit") begin
      test_mode = 1'b1;
      core_period_ns = TEST_PERIOD_NS;
    end

    fork
      run_core_clock();
      watchdog();
      lhcp.run();
      rhcp.run();
    join_none

    // rst_n falls before the first clock edge, so that every asynchronous reset sees an edge
    #(1.0);
    rst_n = 1'b0;
    if (test != "mode_exit") begin
      #(199.0);
      rst_n = 1'b1;
      #(100.0);
    end
    case (test)
      "first_words": test_first_words();
      "idle": test_idle();
      "mode_exit": test_mode_exit();
      "late_read": test_late_read();
      "symmetry": test_symmetry();
      default: fail($sformatf("unknown test %s", test));
    endcase

    failures += spi.failures;
    $display("test %s: %0d failures at %0.2f us", test, failures, now_us());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
