`timescale 1ns/1ps

module tb_lock_irq;

  logic clk = 1'b0;
  logic rst_n;
  logic dec_valid = 1'b0;
  logic signed [11:0] dec_err = '0;
  logic l_agree_valid = 1'b0, l_agree = 1'b0, r_agree_valid = 1'b0, r_agree = 1'b0;
  logic l_feeding = 1'b1, r_feeding = 1'b1;
  logic capture_done = 1'b0, overflow = 1'b0, underflow = 1'b0;
  logic l_clock_lost = 1'b0, r_clock_lost = 1'b0;
  logic [4:0] irq_clear = '0, irq_mask = '0;
  logic [2:0] lock;
  logic [4:0] irq_status;
  logic irq;
  int errors = 0;

  always #4.255 clk = !clk;

  lock_irq dut (
    .clk(clk), .rst_n(rst_n), .dec_valid(dec_valid), .dec_err(dec_err), .dec_l_used(1'b1), .dec_r_used(1'b1),
    .l_agree_valid(l_agree_valid), .l_agree(l_agree), .l_feeding(l_feeding), .r_agree_valid(r_agree_valid),
    .r_agree(r_agree), .r_feeding(r_feeding), .lock(lock), .capture_done(capture_done), .overflow(overflow),
    .underflow(underflow), .l_clock_lost(l_clock_lost), .r_clock_lost(r_clock_lost), .irq_clear(irq_clear),
    .irq_mask(irq_mask), .irq_status(irq_status), .irq(irq));

  task automatic fail(input string message);
    errors++;
    $display("ERROR %s at %0t", message, $time);
  endtask

  // one block of 256 decisions, every sixth cycle, with the agreement two cycles later;
  // l_good, r_good agreeing and det_good with |err| below 256
  task automatic block(input int l_good, input int r_good, input int det_good);
    for (int n = 0; n < 256; n++) begin
      @(negedge clk);
      dec_valid = 1'b1;
      dec_err = n < det_good ? ((n % 2) ? 12'sd255 : -12'sd255) : ((n % 2) ? 12'sd256 : -12'sd256);
      @(negedge clk);
      dec_valid = 1'b0;
      @(negedge clk);
      l_agree_valid = 1'b1;
      l_agree = n < l_good;
      r_agree_valid = 1'b1;
      r_agree = n < r_good;
      @(negedge clk);
      l_agree_valid = 1'b0;
      r_agree_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
    // the last agreement of a block lands in the next one, so settle here
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_lock(input logic [2:0] expected, input string when);
    if (lock !== expected) fail($sformatf("%s: lock %b, expected %b", when, lock, expected));
  endtask

  task automatic pulse_clear(input logic [4:0] bits);
    @(negedge clk) irq_clear = bits;
    @(negedge clk) irq_clear = '0;
  endtask

  initial begin
    rst_n = 1'b0;
    #50;
    @(negedge clk) rst_n = 1'b1;
    #1 if (lock !== 0 || irq_status !== 0 || irq !== 0) fail("outputs after reset");

    // the first block has no agreement carried in, so thresholds are exact from the second on
    block(256, 256, 256);
    expect_lock(3'b111, "good block");
    if (irq_status !== 5'b01000) fail($sformatf("LOCK_CHANGE after the first lock, status %b", irq_status));
    if (irq !== 1'b0) fail("irq with the mask clear");
    pulse_clear(5'b01000);
    #1 if (irq_status !== 0) fail("clear");

    // between the thresholds the flags hold
    block(220, 220, 200);
    expect_lock(3'b111, "between thresholds");
    block(199, 250, 191);
    expect_lock(3'b010, "below the unlock thresholds");
    block(239, 239, 223);
    expect_lock(3'b010, "just below the lock thresholds");
    block(240, 240, 224);
    expect_lock(3'b111, "at the lock thresholds");
    block(200, 200, 192);
    expect_lock(3'b111, "at the unlock thresholds");

    // a polarization that stops feeding unlocks at once
    @(negedge clk) r_feeding = 1'b0;
    @(negedge clk);
    expect_lock(3'b101, "RHCP not feeding");
    block(256, 256, 256);
    expect_lock(3'b101, "RHCP still not feeding");
    r_feeding = 1'b1;
    block(256, 256, 256);
    expect_lock(3'b111, "RHCP feeding again");
    @(negedge clk) l_feeding = 1'b0;
    r_feeding = 1'b0;
    @(negedge clk);
    expect_lock(3'b000, "nothing feeding");
    l_feeding = 1'b1;
    r_feeding = 1'b1;

    // events, mask and irq
    pulse_clear(5'b11111);
    irq_mask = 5'b00110;
    @(negedge clk) capture_done = 1'b1;
    @(negedge clk) capture_done = 1'b0;
    #1 if (irq_status !== 5'b00001 || irq !== 1'b0) fail("capture done masked");
    @(negedge clk) overflow = 1'b1;
    @(negedge clk) overflow = 1'b0;
    #1 if (irq_status !== 5'b00011 || irq !== 1'b1) fail("overflow enabled");
    pulse_clear(5'b00010);
    @(negedge clk);
    #1 if (irq_status !== 5'b00001 || irq !== 1'b0) fail("irq after clearing the enabled bit");
    @(negedge clk) underflow = 1'b1;
    @(negedge clk) underflow = 1'b0;
    #1 if (irq_status !== 5'b00101 || irq !== 1'b1) fail("underflow");
    @(negedge clk) r_clock_lost = 1'b1;
    @(negedge clk);
    #1 if (irq_status !== 5'b10101) fail("clock loss");
    pulse_clear(5'b10000);
    repeat (3) @(negedge clk);
    #1 if (irq_status[4] !== 1'b0) fail("clock loss set again while the clock stays lost");
    r_clock_lost = 1'b0;

    // an event in the cycle of its clear leaves the bit set
    @(negedge clk);
    irq_clear = 5'b00100;
    underflow = 1'b1;
    @(negedge clk);
    irq_clear = '0;
    underflow = 1'b0;
    #1 if (irq_status[2] !== 1'b1) fail("event lost to a clear in the same cycle");

    // masking and unmasking a set bit
    irq_mask = 5'b00000;
    @(negedge clk);
    #1 if (irq !== 1'b0) fail("irq with the mask clear");
    irq_mask = 5'b00001;
    @(negedge clk);
    #1 if (irq !== 1'b1) fail("irq after unmasking a set bit");

    // reset clears everything
    rst_n = 1'b0;
    #1 if (lock !== 0 || irq_status !== 0 || irq !== 0) fail("outputs in reset");

    if (errors == 0) $display("PASS lock_irq");
    else $display("FAIL lock_irq: %0d errors", errors);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL lock_irq: time-out");
    $finish;
  end

endmodule
