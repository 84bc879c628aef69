module tb_error_detector;
  import demod_pkg::*;
  import demod_tables_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic interp_valid = 1'b0;
  logic signed [11:0] interp_i = '0;
  logic signed [11:0] interp_q = '0;
  logic interp_ontime = 1'b0;
  logic xd_valid = 1'b0;
  logic signed [11:0] xd_i = '0;
  logic signed [11:0] xd_q = '0;
  logic xd_ontime = 1'b0;
  logic [7:0] xd_count = '0;
  logic dec_valid = 1'b0;
  logic dec_bit = 1'b0;
  logic dec_parity = 1'b0;
  logic signed [11:0] dec_err = '0;
  logic dec_mine = 1'b0;
  logic [7:0] dec_count = '0;
  logic locked = 1'b0;
  logic [3:0] timing_kp = 4'd6;
  logic [3:0] timing_ki = 4'd0;
  logic phase_valid;
  logic signed [11:0] phase_error;
  logic gain_valid;
  logic signed [23:0] gain_error;
  logic signed [10:0] adj;
  logic agree_valid;
  logic agree;
  logic signed [12:0] signal_mean;

  error_detector dut (.*);

  always #5 clk = ~clk;

  // registers from an input to its result, counting the one that samples the
  // input; with the decision driven from cycle 6 of the combining loop the
  // arrival register is cycle 7, the phase error 8 and the gain error 9
  localparam int PHASE_LATENCY = 2;
  localparam int GAIN_LATENCY = 3;
  localparam int DIRECTED_LATENCY = 2;
  localparam int FREE_LATENCY = 10;

  typedef struct {
    int cycle;
    int value;
  } timed_t;

  timed_t phase_expected[$];
  timed_t gain_expected[$];
  timed_t agree_expected[$];
  timed_t directed_expected[$];
  timed_t free_expected[$];
  timed_t free_direct[$];
  timed_t aligned_expected[$];

  // on-time history of 16 entries indexed by count[4:1], matched on the
  // full count
  localparam int DEPTH = 16;

  int history_i [DEPTH];
  int history_q [DEPTH];
  int history_count [DEPTH];
  bit history_written [DEPTH];

  bit previous_seen = 0;
  int previous_bit = 0;
  bit current_seen = 0;
  int current_bit = 0;
  bit current_usable = 0;
  int current_parity = 0;
  int current_off = 0;

  bit armed = 0;
  int symbol_sign = 1;
  longint ontime_real = 0;
  longint ontime_imaginary = 0;
  longint mid_real = 0;
  longint mid_imaginary = 0;

  // the integrator is held to 64 steps of adj
  localparam longint INTEGRATOR_LIMIT = longint'(1) <<< 22;

  longint integrator_model = 0;
  longint aligned_sum_model = 0;
  longint proportional_model = 0;
  bit adj_pending = 0;
  int adj_model = 0;

  int cycle = 0;
  int errors = 0;
  int phase_checked = 0;
  int gain_checked = 0;
  int agree_checked = 0;
  int free_checked = 0;
  int free_limited = 0;
  int misses_seen = 0;
  int directed_used = 0;
  int free_used = 0;
  int adj_limited = 0;
  int integrator_high = 0;
  int integrator_low = 0;
  int mean_updates = 0;
  int limits_negated = 0;
  int limits_kept = 0;

  function automatic longint sat(longint value, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return top;
    if (value < -top - 1) return -top - 1;
    return value;
  endfunction

  function automatic longint integrate(longint integrator, int error, int shift);
    longint sum;
    sum = integrator + (longint'(error) <<< shift);
    if (sum > INTEGRATOR_LIMIT - 1) return INTEGRATOR_LIMIT - 1;
    if (sum < -INTEGRATOR_LIMIT) return -INTEGRATOR_LIMIT;
    return sum;
  endfunction

  function automatic int on_axis(int parity, int i, int q);
    return parity != 0 ? q : i;
  endfunction

  function automatic int off_axis(int parity, int i, int q);
    return parity != 0 ? -i : q;
  endfunction

  function automatic void push(ref timed_t queue[$], input int when, input longint value);
    timed_t item;
    item.cycle = when;
    item.value = int'(value);
    queue.push_back(item);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      int index;
      bit hit;
      bit usable;
      int d;

      // loop filter: integrator now, output one edge later
      if (adj_pending) begin
        adj_model = int'(sat((integrator_model + proportional_model) >>> 16, 12));
        if (adj_model > 1023) adj_model = 1023;
        if (adj_model < -1024) adj_model = -1024;
      end
      adj_pending = 0;
      if (locked) begin
        if (directed_expected.size() > 0 && directed_expected[0].cycle == cycle) begin
          integrator_model = integrate(integrator_model, directed_expected[0].value, timing_ki);
          proportional_model = longint'(directed_expected[0].value) <<< timing_kp;
          adj_pending = 1;
          directed_used++;
        end
      end else begin
        if (free_expected.size() > 0 && free_expected[0].cycle == cycle) begin
          integrator_model = integrate(integrator_model, free_expected[0].value, timing_ki);
          proportional_model = longint'(free_expected[0].value) <<< timing_kp;
          adj_pending = 1;
          free_used++;
        end
      end
      if (adj_pending && integrator_model == INTEGRATOR_LIMIT - 1) integrator_high++;
      if (adj_pending && integrator_model == -INTEGRATOR_LIMIT) integrator_low++;
      while (directed_expected.size() > 0 && directed_expected[0].cycle <= cycle) void'(directed_expected.pop_front());
      while (free_expected.size() > 0 && free_expected[0].cycle <= cycle) void'(free_expected.pop_front());

      // history write
      if (xd_valid && xd_ontime) begin
        history_i[(xd_count / 2) % DEPTH] = xd_i;
        history_q[(xd_count / 2) % DEPTH] = xd_q;
        history_count[(xd_count / 2) % DEPTH] = xd_count;
        history_written[(xd_count / 2) % DEPTH] = 1;
      end

      // decision
      if (dec_valid) begin
        index = (dec_count / 2) % DEPTH;
        hit = history_written[index] && history_count[index] == dec_count;
        usable = dec_mine && hit;
        d = dec_bit ? 1 : -1;
        if (!hit && dec_mine) misses_seen++;
        if (usable) begin
          push(phase_expected, cycle + PHASE_LATENCY, sat(d * off_axis(dec_parity, history_i[index], history_q[index]), 12));
          push(gain_expected, cycle + GAIN_LATENCY, longint'(dec_err) * on_axis(dec_parity, history_i[index], history_q[index]));
          push(aligned_expected, cycle + GAIN_LATENCY, sat(d * on_axis(dec_parity, history_i[index], history_q[index]), 12));
          if (on_axis(dec_parity, history_i[index], history_q[index]) == -2048) begin
            if (d < 0) limits_negated++;
            else limits_kept++;
          end
        end
        if (dec_mine) begin
          push(agree_expected, cycle + PHASE_LATENCY, hit && ((on_axis(dec_parity, history_i[index], history_q[index]) >= 0) == dec_bit));
        end
        if (previous_seen && current_usable) begin
          push(directed_expected, cycle + DIRECTED_LATENCY, (current_parity != 0 ? -DD_SIGN : DD_SIGN) * sat(current_off * (previous_bit - d) * 2, 16));
        end
        previous_seen = current_seen;
        previous_bit = current_bit;
        current_seen = 1;
        current_bit = d;
        current_usable = usable;
        current_parity = dec_parity;
        current_off = off_axis(dec_parity, history_i[index], history_q[index]);
      end

      // decision-free detector on the squared interpolants
      if (interp_valid && (interp_ontime || armed)) begin
        longint square_real;
        longint square_imaginary;
        square_real = sat((longint'(interp_i) * interp_i - longint'(interp_q) * interp_q) >>> 10, 12);
        square_imaginary = sat((longint'(interp_i) * interp_q) >>> 9, 12);
        if (interp_ontime) begin
          ontime_real = sat(ontime_real + symbol_sign * square_real - (ontime_real >>> 4), 18);
          ontime_imaginary = sat(ontime_imaginary + symbol_sign * square_imaginary - (ontime_imaginary >>> 4), 18);
        end else begin
          mid_real = sat(mid_real + symbol_sign * square_real - (mid_real >>> 4), 18);
          mid_imaginary = sat(mid_imaginary + symbol_sign * square_imaginary - (mid_imaginary >>> 4), 18);
          push(free_expected, cycle + FREE_LATENCY, sat(NDA_SIGN * ((mid_real * ontime_real + mid_imaginary * ontime_imaginary) >>> 14), 16));
          push(free_direct, cycle + FREE_LATENCY, free_expected[free_expected.size() - 1].value);
          symbol_sign = -symbol_sign;
        end
      end
      if (interp_valid) armed = interp_ontime;
    end else begin
      phase_expected.delete();
      gain_expected.delete();
      agree_expected.delete();
      directed_expected.delete();
      free_expected.delete();
      free_direct.delete();
      aligned_expected.delete();
      aligned_sum_model = 0;
      for (int entry = 0; entry < DEPTH; entry++) history_written[entry] = 0;
      previous_seen = 0;
      current_seen = 0;
      current_usable = 0;
      armed = 0;
      symbol_sign = 1;
      ontime_real = 0;
      ontime_imaginary = 0;
      mid_real = 0;
      mid_imaginary = 0;
      integrator_model = 0;
      adj_pending = 0;
      adj_model = 0;
    end
    cycle++;
  end

  task automatic check_stream(string name, ref timed_t queue[$], input bit valid, input longint value, ref int checked);
    if (valid) begin
      if (queue.size() == 0 || queue[0].cycle != cycle || queue[0].value != value) begin
        $error("%s at cycle %0d: %0d, expected %0d at cycle %0d", name, cycle, value, queue.size() ? queue[0].value : 0, queue.size() ? queue[0].cycle : -1);
        errors++;
      end else begin
        checked++;
      end
      if (queue.size() > 0) void'(queue.pop_front());
    end else if (queue.size() > 0 && queue[0].cycle <= cycle) begin
      $error("%s missing at cycle %0d", name, queue[0].cycle);
      errors++;
      void'(queue.pop_front());
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      check_stream("phase error", phase_expected, phase_valid, longint'(phase_error), phase_checked);
      check_stream("gain error", gain_expected, gain_valid, longint'(gain_error), gain_checked);
      check_stream("agree", agree_expected, agree_valid, longint'(agree), agree_checked);
      // the decision-free error is seen inside, because adj clamps it at the limits
      check_stream("decision-free error", free_direct, dut.free_valid, longint'(dut.free_error), free_checked);
      if (dut.free_valid && (dut.free_error == 16'sh7FFF || dut.free_error == 16'sh8000)) free_limited++;
      if (adj !== 11'(adj_model)) begin
        $error("adj at cycle %0d: %0d, model %0d", cycle, adj, adj_model);
        errors++;
      end
      if (adj == 1023 || adj == -1024) adj_limited++;

      // signal mean, a leaky sum of the aligned on-axis values taken with each gain error
      while (aligned_expected.size() > 0 && aligned_expected[0].cycle <= cycle) begin
        aligned_sum_model = aligned_sum_model + aligned_expected[0].value - (aligned_sum_model >>> 5);
        mean_updates++;
        void'(aligned_expected.pop_front());
      end
      if (signal_mean !== 13'(aligned_sum_model >>> 5)) begin
        $error("signal mean at cycle %0d: %0d, model %0d", cycle, signal_mean, aligned_sum_model >>> 5);
        errors++;
      end
    end
  end

  function automatic int extreme_sample();
    case ($urandom_range(0, 7))
      0: return -2048;
      1: return 2047;
      default: return $signed(12'($urandom));
    endcase
  endfunction

  // stimulus: both interpolant streams at most every second cycle, decisions
  // for recent, stale and never written counts
  int written_counts[$];
  bit interp_flag = 1;
  bit xd_flag = 1;
  int xd_next_count = 0;

  task automatic run(int cycles, int kp, int ki, int lock_rate);
    timing_kp = 4'(kp);
    timing_ki = 4'(ki);
    repeat (cycles) begin
      @(negedge clk);
      interp_valid = !interp_valid && $urandom_range(0, 3) != 0;
      if (interp_valid) begin
        interp_i = 12'(extreme_sample());
        interp_q = 12'(extreme_sample());
        interp_ontime = interp_flag;
        if ($urandom_range(0, 19) != 0) interp_flag = !interp_flag;
      end
      xd_valid = !xd_valid && $urandom_range(0, 3) != 0;
      if (xd_valid) begin
        xd_i = 12'(extreme_sample());
        xd_q = 12'(extreme_sample());
        xd_ontime = xd_flag;
        xd_count = 8'(xd_next_count);
        if (xd_flag) written_counts.push_back(xd_next_count % 256);
        if (written_counts.size() > 40) void'(written_counts.pop_front());
        xd_next_count++;
        if ($urandom_range(0, 19) != 0) xd_flag = !xd_flag;
      end
      dec_valid = $urandom_range(0, 3) == 0;
      dec_bit = 1'($urandom);
      dec_parity = 1'($urandom);
      dec_err = 12'(extreme_sample());
      dec_mine = $urandom_range(0, 9) != 0;
      case ($urandom_range(0, 9))
        0: dec_count = 8'($urandom);
        1: dec_count = written_counts.size() > 0 ? 8'(written_counts[0]) : 8'd0;
        default: dec_count = written_counts.size() > 0 ? 8'(written_counts[written_counts.size() - 1 - $urandom_range(0, written_counts.size() > 8 ? 8 : written_counts.size() - 1)]) : 8'd0;
      endcase
      if ($urandom_range(0, 999) < lock_rate) locked = !locked;
    end
    @(negedge clk);
    interp_valid = 1'b0;
    xd_valid = 1'b0;
    dec_valid = 1'b0;
  endtask

  // a reset in mid-traffic, then the first decisions after it: no
  // decision-directed error may come before a decision has both neighbours
  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    interp_valid = 1'b0;
    xd_valid = 1'b0;
    dec_valid = 1'b0;
    written_counts.delete();
    xd_next_count = 0;
    xd_flag = 1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    locked = 1'b1;
    timing_kp = 4'd15;
    for (int step = 0; step < 4; step++) begin
      xd_valid = 1'b1;
      xd_ontime = 1'b1;
      xd_count = 8'(2 * step);
      xd_i = 12'sd300;
      xd_q = -12'sd700;
      written_counts.push_back(2 * step);
      @(negedge clk);
      xd_valid = 1'b0;
      @(negedge clk);
    end
    xd_next_count = 8;
    for (int step = 0; step < 3; step++) begin
      dec_valid = 1'b1;
      dec_bit = 1'(step);
      dec_parity = 1'(step);
      dec_mine = 1'b1;
      dec_count = 8'(2 * step);
      dec_err = 12'sd100;
      @(negedge clk);
      dec_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  // squares whose signs follow the symbol toggle drive both averages to full
  // scale, with equal or opposite signs, so the error reaches both limits
  task automatic free_extremes(int symbols, bit opposite);
    locked = 1'b0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      bit even;
      even = symbol % 2 == 0;
      interp_valid = 1'b1;
      interp_ontime = 1'b1;
      interp_i = even ? 12'sd2047 : 12'sd0;
      interp_q = even ? 12'sd0 : 12'sd2047;
      @(negedge clk);
      interp_valid = 1'b0;
      @(negedge clk);
      interp_valid = 1'b1;
      interp_ontime = 1'b0;
      interp_i = (even ^ opposite) ? 12'sd2047 : 12'sd0;
      interp_q = (even ^ opposite) ? 12'sd0 : 12'sd2047;
      @(negedge clk);
      interp_valid = 1'b0;
      @(negedge clk);
    end
    interp_flag = 1'b1;
  endtask

  // Full-scale errors at TIMING_KI 15 take the integrator to one limit, and at 4 back across to the
  // other. adj must leave its clamp as soon as the integrator does.
  task automatic integrator_limits();
    timing_kp = 4'd13;
    for (int pass = 0; pass < 2; pass++) begin
      timing_ki = 4'd15;
      free_extremes(40, pass == 0);
      timing_ki = 4'd4;
      free_extremes(60, pass != 0);
    end
  endtask

  // Decision-directed errors of chosen values, each integrated with its own TIMING_KI. Decision k
  // carries the off-axis value and its error is formed when decision k+1 arrives, so the decisions
  // run +1, +1, -1, -1 to keep d[k-1] - d[k+1] away from 0.
  task automatic directed_errors(input int values[], input int shifts[]);
    int count;
    count = values.size();
    locked = 1'b1;
    interp_valid = 1'b0;
    for (int k = 0; k <= count + 1; k++) begin
      int off;
      int slope;
      off = 0;
      if (k >= 1 && k <= count) begin
        slope = ((k - 1) % 4 < 2 ? 1 : -1) - ((k + 1) % 4 < 2 ? 1 : -1);
        off = values[k - 1] / (2 * slope * DD_SIGN);
      end
      if (k >= 2) timing_ki = 4'(shifts[k - 2]);
      xd_valid = 1'b1;
      xd_ontime = 1'b1;
      xd_count = 8'(2 * k);
      xd_i = 12'sd0;
      xd_q = 12'(off);
      @(negedge clk);
      xd_valid = 1'b0;
      @(negedge clk);
      dec_valid = 1'b1;
      dec_bit = k % 4 < 2;
      dec_parity = 1'b0;
      dec_mine = 1'b1;
      dec_count = 8'(2 * k);
      dec_err = 12'sd0;
      @(negedge clk);
      dec_valid = 1'b0;
      repeat (3) @(negedge clk);
    end
  endtask

  // The integrator is set on each limit at TIMING_KI 15, then brought within 16 LSB of it in steps
  // of 4 at TIMING_KI 0. With TIMING_KP at 0 the last step puts the total within one LSB of a step
  // of adj, so a limit that is compared a few LSB off moves adj by one.
  task automatic limit_edges();
    timing_kp = 4'd0;
    directed_errors('{-400, -400, 20, -12, -4, 400, 400, -20, 12, 4},
                    '{15, 15, 0, 0, 0, 15, 15, 0, 0, 0});
  endtask

  // one decision on a history entry written just before it
  task automatic aligned_decision(int count, bit decision, bit parity, int on);
    xd_valid = 1'b1;
    xd_ontime = 1'b1;
    xd_count = 8'(count);
    xd_i = 12'(parity ? extreme_sample() : on);
    xd_q = 12'(parity ? on : extreme_sample());
    @(negedge clk);
    xd_valid = 1'b0;
    @(negedge clk);
    dec_valid = 1'b1;
    dec_bit = decision;
    dec_parity = parity;
    dec_mine = 1'b1;
    dec_count = 8'(count);
    dec_err = 12'(extreme_sample());
    @(negedge clk);
    dec_valid = 1'b0;
  endtask

  // on-axis values of the given level with the sign of each decision, or noise at level 0
  task automatic signal_run(int decisions, int level);
    locked = 1'b1;
    interp_valid = 1'b0;
    for (int k = 0; k < decisions; k++) begin
      bit decision;
      decision = 1'($urandom);
      aligned_decision(2 * k, decision, 1'($urandom), level == 0 ? extreme_sample() : decision ? level : -level);
    end
  endtask

  // on-axis values of -2048, which a 0 decision negates to 2047
  task automatic limit_run(int decisions, bit decision);
    locked = 1'b1;
    interp_valid = 1'b0;
    for (int k = 0; k < decisions; k++) begin
      aligned_decision(2 * k, decision, 1'($urandom), -2048);
    end
  endtask

  task automatic check_mean(string name, int low, int high);
    repeat (GAIN_LATENCY + 1) @(negedge clk);
    $display("%s: signal mean %0d", name, signal_mean);
    if (signal_mean < low || signal_mean > high) begin
      $error("%s: signal mean %0d, expected %0d to %0d", name, signal_mean, low, high);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    restart();
    free_extremes(60, 1'b1);
    free_extremes(120, 1'b0);
    integrator_limits();
    limit_edges();

    // signal mean of a clean signal, then of noise, then at both ends of the on-axis range
    signal_run(400, 1500);
    check_mean("signal at 1500", 1490, 1500);
    signal_run(300, 0);
    check_mean("noise after the signal", -750, 750);
    limit_run(300, 1'b0);
    check_mean("on-axis -2048 with 0 decisions", 2047, 2047);
    limit_run(300, 1'b1);
    check_mean("on-axis -2048 with 1 decisions", -2048, -2048);

    run(4000, 6, 0, 5);
    run(4000, 15, 15, 5);
    run(4000, 10, 4, 50);
    run(3000, 0, 8, 2);
    restart();
    run(3000, 12, 2, 10);

    repeat (8) @(negedge clk);
    $display("error_detector: %0d phase, %0d gain, %0d agree, %0d decision-free (%0d at a limit) checked; %0d misses, %0d directed and %0d free errors filtered, %0d cycles at the adj limit, %0d and %0d updates at the integrator limits, %0d signal mean updates (%0d and %0d with on-axis -2048 negated and kept), %0d errors",
             phase_checked, gain_checked, agree_checked, free_checked, free_limited, misses_seen, directed_used, free_used, adj_limited, integrator_high, integrator_low, mean_updates, limits_negated, limits_kept, errors);
    if (errors != 0 || phase_checked < 1000 || free_checked < 1000 || free_limited < 100 || misses_seen < 100 || directed_used < 500 || free_used < 500 || adj_limited == 0 || integrator_high == 0 || integrator_low == 0 || mean_updates < 1000 || limits_negated == 0 || limits_kept == 0) begin
      $fatal(1, "error_detector test failed");
    end
    $display("PASS");
    $finish;
  end
endmodule
