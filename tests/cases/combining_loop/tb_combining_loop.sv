module tb_combining_loop;
  import demod_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sample_clk = 1'b0;
  logic sample_rst_n = 1'b0;
  logic [9:0] data_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] delay = 10'd3;
  logic [3:0] phase_kp = 4'd15;
  logic [3:0] phase_ki = 4'd0;
  logic [3:0] timing_kp = 4'd6;
  logic [3:0] timing_ki = 4'd0;
  logic [3:0] gain_shift = 4'd0;
  logic [3:0] agc_shift = 4'd4;
  logic [19:0] now = '0;
  logic flag_swap = 1'b0;
  logic locked = 1'b0;
  logic fading = 1'b0;
  logic load = 1'b0;
  logic [11:0] load_weight = '0;
  logic dec_valid = 1'b0;
  logic dec_bit = 1'b0;
  logic dec_parity = 1'b0;
  logic signed [11:0] dec_err = '0;
  logic dec_mine = 1'b0;
  logic [7:0] dec_count = '0;
  logic z_valid;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic z_ontime;
  logic [7:0] z_count;
  logic [23:0] z_stamp;
  logic [15:0] z_period;
  logic agree_valid;
  logic agree;
  logic signed [12:0] signal_mean;
  logic [11:0] weight;
  logic signed [23:0] frequency;

  polarization dut (.*);

  // core clock 8.51 ns, sample clock 25 ns
  always #4.255 clk = ~clk;
  always #12.5 sample_clk = ~sample_clk;

  // cycle n is the state after the n-th rising edge of the core clock
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    now <= now + 20'd1;
  end

  // samples: I sampled on the rising edge, Q on the falling edge
  int sample_index = 0;
  always @(negedge sample_clk) begin
    data_in <= 10'($urandom_range(0, 1) ? 200 : -200);
  end
  always @(posedge sample_clk) begin
    data_in <= 10'($urandom_range(0, 1) ? 200 : -200);
    sample_index++;
  end

  // derotated on-time interpolants by count
  int derotated_i [256];
  int derotated_q [256];
  int derotated_cycle [256];
  always @(posedge clk) begin
    if (dut.xd_valid && dut.xd_ontime) begin
      derotated_i[dut.xd_count] <= dut.xd_i;
      derotated_q[dut.xd_count] <= dut.xd_q;
      derotated_cycle[dut.xd_count] <= cycle + 1;
    end
  end

  int errors = 0;
  int decisions = 0;
  longint aligned_sum = 0;
  int mean_steps = 0;
  int ontime_outputs = 0;

  // one decision, driven from the trellis output register at cycle 6, and
  // the loop registers that must follow it at cycles 8, 9 and 10
  task automatic decide(int count);
    int start;
    int d;
    int off_axis;
    int on_axis;
    longint phase_expected;
    logic [23:0] theta_before;
    logic [23:0] frequency_step;
    logic [23:0] phase_step;
    logic [23:0] accumulator_before;
    longint accumulator_expected;
    longint gain_expected;
    longint aligned;
    longint mean_before;
    longint weight_expected;
    logic [11:0] weight_before;

    @(negedge clk);
    dec_valid = 1'b1;
    dec_bit = 1'($urandom);
    dec_parity = 1'($urandom);
    dec_err = 12'($urandom_range(0, 4000) - 2000);
    dec_mine = 1'b1;
    dec_count = 8'(count);
    start = cycle - 6;
    d = dec_bit ? 1 : -1;
    off_axis = dec_parity ? -derotated_i[count] : derotated_q[count];
    on_axis = dec_parity ? derotated_q[count] : derotated_i[count];
    phase_expected = longint'(d) * off_axis;
    if (phase_expected > 2047) phase_expected = 2047;
    gain_expected = longint'(dec_err) * on_axis;
    aligned = longint'(d) * on_axis;
    if (aligned > 2047) aligned = 2047;
    weight_before = weight;

    @(negedge clk);
    dec_valid = 1'b0;
    if (cycle - start != 7 || dut.u_errdet.phase_valid) begin
      $error("decision of count %0d: phase error before cycle 8", count);
      errors++;
    end

    @(negedge clk);
    if (!dut.u_errdet.phase_valid || dut.u_errdet.phase_error !== 12'(phase_expected)) begin
      $error("cycle %0d of count %0d: phase error %b %0d, expected %0d", cycle - start, count, dut.u_errdet.phase_valid, dut.u_errdet.phase_error, phase_expected);
      errors++;
    end
    if (signal_mean !== 13'(aligned_sum >>> 5)) begin
      $error("cycle %0d of count %0d: signal mean %0d moved before cycle 9, expected %0d", cycle - start, count, signal_mean, aligned_sum >>> 5);
      errors++;
    end
    theta_before = dut.u_derot.theta;
    frequency_step = dut.interp_valid ? dut.u_derot.frequency : '0;
    phase_step = 24'(longint'(dut.u_errdet.phase_error) <<< phase_kp);
    accumulator_before = dut.u_gain.accumulator;

    @(negedge clk);
    if (dut.u_derot.theta !== theta_before + frequency_step + phase_step) begin
      $error("cycle %0d of count %0d: theta %h, expected %h", cycle - start, count, dut.u_derot.theta, theta_before + frequency_step + phase_step);
      errors++;
    end
    if (!dut.u_errdet.gain_valid || dut.u_errdet.gain_error !== 24'(gain_expected)) begin
      $error("cycle %0d of count %0d: gain error %0d, expected %0d", cycle - start, count, dut.u_errdet.gain_error, gain_expected);
      errors++;
    end
    if (weight !== weight_before) begin
      $error("cycle %0d of count %0d: weight moved before cycle 10", cycle - start, count);
      errors++;
    end
    mean_before = aligned_sum >>> 5;
    aligned_sum = aligned_sum + aligned - (aligned_sum >>> 5);
    if (aligned_sum >>> 5 != mean_before) mean_steps++;
    if (signal_mean !== 13'(aligned_sum >>> 5)) begin
      $error("cycle %0d of count %0d: signal mean %0d, expected %0d", cycle - start, count, signal_mean, aligned_sum >>> 5);
      errors++;
    end

    @(negedge clk);
    accumulator_expected = longint'(accumulator_before) + (gain_expected >>> gain_shift);
    if (accumulator_expected < 0) accumulator_expected = 0;
    if (accumulator_expected > 24'hFFFFFF) accumulator_expected = 24'hFFFFFF;
    weight_expected = accumulator_expected >> 11;
    if (weight_expected > 4095) weight_expected = 4095;
    if (cycle - start != 10 || weight !== 12'(weight_expected)) begin
      $error("cycle %0d of count %0d: weight %0d, expected %0d", cycle - start, count, weight, weight_expected);
      errors++;
    end
    decisions++;
  endtask

  // the decision for an on-time output returns a varying time later, as the
  // combiner and detector would give it, and must still find its count
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    sample_rst_n = 1'b1;

    fork
      begin
        repeat (20000) @(negedge clk);
      end
      begin
        forever begin
          @(posedge clk);
          if (z_valid && z_ontime) begin
            int count;
            count = z_count;
            ontime_outputs++;
            repeat ($urandom_range(6, 30)) @(posedge clk);
            decide(count);
          end
        end
      end
    join_any
    disable fork;

    // a weight load reaches the gain tracker in the next cycle
    repeat (20) @(negedge clk);
    load = 1'b1;
    load_weight = 12'd777;
    @(negedge clk);
    load = 1'b0;
    if (weight !== 12'd777 || dut.u_gain.accumulator !== 24'(777 << 11)) begin
      $error("weight %0d, accumulator %h after a load of weight 777", weight, dut.u_gain.accumulator);
      errors++;
    end

    $display("combining_loop: %0d on-time outputs, %0d decisions checked, %0d steps of the signal mean, %0d errors", ontime_outputs, decisions, mean_steps, errors);
    if (errors != 0 || decisions < 200 || mean_steps < 100) begin
      $fatal(1, "combining loop test failed");
    end
    $display("PASS");
    $finish;
  end
endmodule
