`timescale 1ns/1ps
module tb_align_delay;
  logic clk = 0, rst_n = 0, in_valid = 0, out_valid;
  logic [9:0] delay = 0;
  logic [19:0] now;
  logic signed [15:0] in_i = 0, in_q = 0, out_i, out_q;
  logic [23:0] out_stamp;
  logic [15:0] out_period;
  int cycle = 0, errors = 0, got = 0;
  int input_file, delay_file, expected_file;
  int next_input_cycle, next_i, next_q, next_delay_cycle, next_delay;
  int expect_cycle, expect_i, expect_q, expect_stamp, expect_period;
  logic last_enable = 0;

  align_delay dut (.*);

  always #4.255 clk = !clk;
  assign now = 20'((1 << 20) - 700 + cycle);

  initial begin
    input_file = $fopen("inputs.txt", "r");
    delay_file = $fopen("delays.txt", "r");
    expected_file = $fopen("expected.txt", "r");
    void'($fscanf(input_file, "%d %d %d", next_input_cycle, next_i, next_q));
    void'($fscanf(delay_file, "%d %d", next_delay_cycle, next_delay));
    void'($fscanf(expected_file, "%d %d %d %d %d", expect_cycle, expect_i, expect_q, expect_stamp, expect_period));
    #20 rst_n = 1;
  end

  // drive cycle by cycle
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      in_valid <= 0;
      if (cycle + 1 == next_delay_cycle) begin
        delay <= 10'(next_delay);
        void'($fscanf(delay_file, "%d %d", next_delay_cycle, next_delay));
      end
      if (cycle + 1 == next_input_cycle) begin
        in_valid <= 1;
        in_i <= 16'(next_i);
        in_q <= 16'(next_q);
        void'($fscanf(input_file, "%d %d %d", next_input_cycle, next_i, next_q));
      end
    end
  end

  // check
  always @(posedge clk) begin
    last_enable <= dut.bank_enable;
    if (dut.bank_enable && last_enable) begin
      $error("bank accessed two cycles running");
      errors++;
    end
    if (rst_n && out_valid) begin
      if (cycle != expect_cycle || out_i != 16'(expect_i) || out_q != 16'(expect_q)
          || out_stamp != 24'(expect_stamp) || out_period != 16'(expect_period)) begin
        if (errors < 10) $error("output %0d at cycle %0d: got %0d %0d %h %0d, expected cycle %0d %0d %0d %h %0d",
                                got, cycle, out_i, out_q, out_stamp, out_period,
                                expect_cycle, expect_i, expect_q, expect_stamp, expect_period);
        errors++;
      end
      got++;
      void'($fscanf(expected_file, "%d %d %d %d %d", expect_cycle, expect_i, expect_q, expect_stamp, expect_period));
    end
    if (rst_n && next_input_cycle < 0 && cycle > expect_cycle + 10) begin
      if (expect_cycle >= 0) begin
        $error("missing outputs from cycle %0d", expect_cycle);
        errors++;
      end
      $display("outputs %0d errors %0d", got, errors);
      if (errors == 0) $display("PASS align_delay");
      else $error("align_delay check failed");
      $finish;
    end
  end
endmodule
