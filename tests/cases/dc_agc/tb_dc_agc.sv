`timescale 1ns/1ps

module tb_dc_agc;
  import demod_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [PAD_WIDTH-1:0] in_i = '0;
  logic signed [PAD_WIDTH-1:0] in_q = '0;
  logic in_ready;
  logic out_valid;
  logic signed [AGC_WIDTH-1:0] out_i;
  logic signed [AGC_WIDTH-1:0] out_q;

  always #4.255 clk = !clk;

  dc_agc dut (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_i(in_i), .in_q(in_q), .in_ready(in_ready),
    .agc_shift(4'd1), .out_valid(out_valid), .out_i(out_i), .out_q(out_q));

  int errors = 0;
  bit counting = 1'b0;
  int limited = 0;
  int outputs = 0;
  real envelope_sum = 0.0;

  always @(posedge clk) begin
    if (out_valid && counting) begin
      outputs++;
      if (out_i == 16'sh7fff || out_i == -16'sh8000 || out_q == 16'sh7fff || out_q == -16'sh8000) limited++;
      if (outputs > 1500) envelope_sum += (out_i < 0 ? -out_i : out_i) + (out_q < 0 ? -out_q : out_q);
    end
  end

  // one sample every third cycle, a carrier turning once in 7.3 samples
  task automatic feed(input real amplitude, input int samples);
    for (int n = 0; n < samples; n++) begin
      real angle;
      angle = 2.0 * 3.14159265358979 * n / 7.3;
      @(negedge clk);
      in_valid = 1'b1;
      in_i = PAD_WIDTH'($rtoi(amplitude * $cos(angle)));
      in_q = PAD_WIDTH'($rtoi(amplitude * $sin(angle)));
      @(negedge clk);
      in_valid = 1'b0;
      @(negedge clk);
    end
  endtask

  initial begin
    real mean;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // too weak to lift: the gain runs to its top
    feed(8.0, 20000);
    if (dut.gain !== '1) begin
      $error("gain %0h after the weak envelope, expected the top", dut.gain);
      errors++;
    end

    // back to 300 LSB in one step
    counting = 1'b1;
    feed(300.0, 2000);
    counting = 1'b0;
    mean = envelope_sum / (outputs - 1500);
    $display("dc_agc: %0d limited outputs of %0d after the step, mean envelope %0.0f over the last %0d for 12288",
             limited, outputs, mean, outputs - 1500);
    if (limited > 2) begin
      $error("%0d limited outputs after the step", limited);
      errors++;
    end
    if (mean < 11059.0 || mean > 13517.0) begin
      $error("mean envelope %0.0f after the step", mean);
      errors++;
    end

    // one full-scale sample on a weaker envelope: a single limited output keeps the gain
    feed(100.0, 4000);
    begin
      logic [23:0] gain_before;
      gain_before = dut.gain;
      @(negedge clk);
      in_valid = 1'b1;
      in_i = PAD_WIDTH'(511);
      in_q = PAD_WIDTH'(0);
      @(negedge clk);
      in_valid = 1'b0;
      @(negedge clk);
      feed(100.0, 4);
      $display("dc_agc: gain %0d before a full-scale sample, %0d after", gain_before, dut.gain);
      if (dut.gain < gain_before - (gain_before >> 4)) begin
        $error("a single full-scale sample cut the gain from %0d to %0d", gain_before, dut.gain);
        errors++;
      end
    end

    if (errors != 0) $fatal(1, "dc_agc test failed");
    $display("PASS");
    $finish;
  end
endmodule
