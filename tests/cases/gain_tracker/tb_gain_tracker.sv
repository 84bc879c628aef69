module tb_gain_tracker;
  import demod_pkg::*;

  localparam int LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic in_ontime = 1'b0;
  logic [7:0] in_count = '0;
  logic [23:0] in_stamp = '0;
  logic gain_valid = 1'b0;
  logic signed [23:0] gain_error = '0;
  logic [3:0] gain_shift = 4'd8;
  logic fading = 1'b0;
  logic load = 1'b0;
  logic [11:0] load_weight = '0;
  logic out_valid;
  logic signed [11:0] out_i;
  logic signed [11:0] out_q;
  logic out_ontime;
  logic [7:0] out_count;
  logic [23:0] out_stamp;
  logic [11:0] weight;

  gain_tracker dut (.*);

  always #5 clk = ~clk;

  typedef struct {
    int cycle;
    int i;
    int q;
    bit ontime;
    int count;
    int stamp;
  } expect_t;

  expect_t pending[$];
  longint accumulator_model = 1 << 21;
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int saturated_weights = 0;
  int zero_weights = 0;

  function automatic int sat12(longint value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return int'(value);
  endfunction

  function automatic longint weight_model();
    longint shifted;
    shifted = accumulator_model >> 11;
    return shifted > 4095 ? 4095 : shifted;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid) begin
        expect_t item;
        item.cycle = cycle + LATENCY;
        item.i = sat12((longint'(in_i) * weight_model() + 1024) >>> 11);
        item.q = sat12((longint'(in_q) * weight_model() + 1024) >>> 11);
        item.ontime = in_ontime;
        item.count = in_count;
        item.stamp = in_stamp;
        pending.push_back(item);
      end
      if (load) begin
        accumulator_model = longint'(load_weight) << 11;
      end else if (gain_valid && fading) begin
        accumulator_model -= accumulator_model >> 6;
      end else if (gain_valid) begin
        accumulator_model += longint'(gain_error) >>> gain_shift;
        if (accumulator_model < 0) accumulator_model = 0;
        if (accumulator_model > 64'hFFFFFF) accumulator_model = 64'hFFFFFF;
      end
    end
    cycle++;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (weight !== 12'(weight_model())) begin
        $error("cycle %0d: weight %0d, model %0d", cycle, weight, weight_model());
        errors++;
      end
      if (dut.accumulator !== 24'(accumulator_model)) begin
        $error("cycle %0d: accumulator %h, model %h", cycle, dut.accumulator, 24'(accumulator_model));
        errors++;
      end
      if (weight == 4095) saturated_weights++;
      if (weight == 0) zero_weights++;
      if (out_valid) begin
        expect_t item;
        if (pending.size() == 0) begin
          $error("output with no input");
          errors++;
        end else begin
          item = pending.pop_front();
          if (item.cycle != cycle || out_i !== 12'(item.i) || out_q !== 12'(item.q) || out_ontime !== item.ontime || out_count !== 8'(item.count) || out_stamp !== 24'(item.stamp)) begin
            $error("cycle %0d (expected %0d): got %0d %0d, model %0d %0d", cycle, item.cycle, out_i, out_q, item.i, item.q);
            errors++;
          end
          checked++;
        end
      end else if (pending.size() > 0 && pending[0].cycle < cycle) begin
        $error("output missing at cycle %0d", pending[0].cycle);
        errors++;
        void'(pending.pop_front());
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

  // loads come at random in a run when this is set
  bit loads_on = 1'b0;
  int loads = 0;

  // drift sets the mean of the gain error so that the weight sweeps its range;
  // interpolants come at most every second cycle, as the derotator sends them
  task automatic run(int cycles, int shift, int drift, int span);
    gain_shift = 4'(shift);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = !in_valid && $urandom_range(0, 3) != 0;
      in_i = 12'(extreme_sample());
      in_q = 12'(extreme_sample());
      in_ontime = 1'($urandom);
      in_count = 8'($urandom);
      in_stamp = 24'($urandom);
      gain_valid = $urandom_range(0, 3) == 0;
      gain_error = 24'(drift + $urandom_range(0, 2 * span) - span);
      load = loads_on && $urandom_range(0, 63) == 0;
      load_weight = 12'($urandom);
      if (load) loads++;
    end
    @(negedge clk);
    in_valid = 1'b0;
    gain_valid = 1'b0;
    load = 1'b0;
  endtask

  task automatic gain_step(int value);
    @(negedge clk);
    in_valid = 1'b0;
    gain_valid = 1'b1;
    gain_error = 24'(value);
    @(negedge clk);
    gain_valid = 1'b0;
  endtask

  // sums that land exactly one step outside either clamp limit
  task automatic boundaries();
    gain_shift = 4'd0;
    repeat (3) gain_step(-8388608);
    gain_step(1000);
    gain_step(-1001);
    repeat (3) gain_step(8388607);
    gain_step(-1000);
    gain_step(1001);
    gain_step(-1000);
  endtask

  // A load in the same cycle as a gain error takes its weight and drops the error. The next
  // gain error then steps from the loaded accumulator, whose low 11 bits are zero.
  task automatic weight_load(int value, int error, int shift, int next_error);
    longint expected;
    gain_shift = 4'(shift);
    @(negedge clk);
    in_valid = 1'b0;
    load = 1'b1;
    load_weight = 12'(value);
    gain_valid = 1'b1;
    gain_error = 24'(error);
    @(negedge clk);
    load = 1'b0;
    gain_valid = 1'b0;
    if (weight !== 12'(value) || dut.accumulator !== 24'(longint'(value) << 11)) begin
      $error("load of %0d with a gain error of %0d: weight %0d, accumulator %h", value, error, weight, dut.accumulator);
      errors++;
    end

    gain_step(next_error);
    if (fading) expected = (longint'(value) << 11) - (longint'(value) << 5);
    else expected = (longint'(value) << 11) + (longint'(next_error) >>> shift);
    if (expected < 0) expected = 0;
    if (expected > 64'hFFFFFF) expected = 64'hFFFFFF;
    expected = expected >> 11;
    if (expected > 4095) expected = 4095;
    if (weight !== 12'(expected)) begin
      $error("gain error %0d after a load of %0d: weight %0d, expected %0d", next_error, value, weight, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (weight !== 12'd1024) begin
      $error("weight after reset %0d", weight);
      errors++;
    end

    run(3000, 8, 0, 100000);
    run(4500, 0, 40000, 20000);
    run(4500, 2, -200000, 100000);
    run(3000, 15, 0, 8388607);
    run(4500, 4, 500000, 3000000);
    run(1500, 0, -8388608, 0);
    boundaries();

    // a fading polarization's weight decays whatever the error, here from full weight
    run(3000, 0, 8388607, 0);
    fading = 1'b1;
    run(3000, 0, 8388607, 0);
    if (weight > 12'd8) begin
      $error("weight %0d after decisions while fading", weight);
      errors++;
    end
    fading = 1'b0;

    // weight loads against gain errors of either sign, fading too
    weight_load(600, 8388607, 0, -1);
    weight_load(3000, -8388608, 0, 2047);
    weight_load(4095, -8388608, 4, 8388607);
    weight_load(0, 8388607, 2, -2048);
    weight_load(1, 0, 0, -2049);
    fading = 1'b1;
    weight_load(2048, 8388607, 0, 0);
    fading = 1'b0;
    loads_on = 1'b1;
    run(3000, 0, 0, 3000000);
    run(3000, 3, 200000, 100000);
    fading = 1'b1;
    run(1500, 0, 0, 0);
    fading = 1'b0;
    loads_on = 1'b0;

    repeat (LATENCY + 2) @(negedge clk);
    if (pending.size() != 0) begin
      $error("%0d outputs missing", pending.size());
      errors++;
    end
    $display("gain_tracker: %0d outputs checked, %0d cycles at full weight, %0d at zero, %0d random loads, %0d errors", checked, saturated_weights, zero_weights, loads, errors);
    if (errors != 0 || checked < 8000 || saturated_weights == 0 || zero_weights == 0 || loads < 50) begin
      $fatal(1, "gain_tracker test failed");
    end
    $display("PASS");
    $finish;
  end
endmodule
