module tb_derotator;
  import demod_pkg::*;
  import demod_tables_pkg::*;

  localparam int LATENCY = 4;

  // must equal FREQUENCY_BOUND_BITS of the derotator
  parameter int FREQUENCY_BOUND_BITS = 16;
  localparam longint BOUND = longint'(1) <<< FREQUENCY_BOUND_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic in_ontime = 1'b0;
  logic [7:0] in_count = '0;
  logic [23:0] in_stamp = '0;
  logic phase_valid = 1'b0;
  logic signed [11:0] phase_error = '0;
  logic [3:0] phase_kp = 4'd6;
  logic [3:0] phase_ki = 4'd1;
  logic out_valid;
  logic signed [11:0] out_i;
  logic signed [11:0] out_q;
  logic out_ontime;
  logic [7:0] out_count;
  logic [23:0] out_stamp;
  logic signed [23:0] frequency;

  derotator dut (.*);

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
  longint theta_model = 0;
  longint frequency_model = 0;
  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int directed = 0;
  int held_above = 0;
  int held_below = 0;

  function automatic int sat(longint value, int bits);
    longint top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) return int'(top);
    if (value < -top - 1) return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int table_sine(int index);
    int quadrant = (index >> 8) & 3;
    int offset = index & 255;
    case (quadrant)
      0: return sine_table(offset);
      1: return sine_table(255 - offset);
      2: return -sine_table(offset);
      default: return -sine_table(255 - offset);
    endcase
  endfunction

  // reference model, updated at every rising edge from the inputs it sees
  always @(posedge clk) begin
    if (rst_n) begin
      longint next_theta;
      next_theta = theta_model;
      if (in_valid) begin
        int index;
        longint s;
        longint c;
        expect_t item;
        index = int'(theta_model >> 14);
        s = longint'(table_sine(index));
        c = longint'(table_sine((index + 256) % 1024));
        item.cycle = cycle + LATENCY;
        item.i = sat((longint'(in_i) * c + longint'(in_q) * s + 1024) >>> 11, 12);
        item.q = sat((longint'(in_q) * c - longint'(in_i) * s + 1024) >>> 11, 12);
        item.ontime = in_ontime;
        item.count = in_count;
        item.stamp = in_stamp;
        pending.push_back(item);
        next_theta += frequency_model;
      end
      if (phase_valid) begin
        longint sum;
        next_theta += longint'(phase_error) <<< phase_kp;
        sum = frequency_model + (longint'(phase_error) <<< phase_ki);
        if (sum > BOUND - 1) held_above++;
        if (sum < -BOUND) held_below++;
        frequency_model = sat(sum, FREQUENCY_BOUND_BITS + 1);
      end
      theta_model = next_theta & 64'hFFFFFF;
    end
    cycle++;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (frequency !== 24'(frequency_model)) begin
        $error("frequency %0d, model %0d", frequency, frequency_model);
        errors++;
      end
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

  // interpolants at most every second cycle, as the interpolator sends them
  task automatic run(int cycles, int kp, int ki, int phase_rate, int error_span);
    phase_kp = 4'(kp);
    phase_ki = 4'(ki);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = !in_valid && $urandom_range(0, 3) != 0;
      in_i = 12'(extreme_sample());
      in_q = 12'(extreme_sample());
      in_ontime = 1'($urandom);
      in_count = 8'($urandom);
      in_stamp = 24'($urandom);
      phase_valid = $urandom_range(0, 99) < phase_rate;
      phase_error = 12'($urandom_range(0, 2 * error_span) - error_span);
    end
    @(negedge clk);
    in_valid = 1'b0;
    phase_valid = 1'b0;
  endtask

  // one frequency update, then a sample that sees its proportional term
  task automatic update(int error, int ki, string label);
    longint previous;
    longint expected;
    @(negedge clk);
    previous = frequency;
    in_valid = 1'b0;
    phase_valid = 1'b1;
    phase_error = 12'(error);
    phase_ki = 4'(ki);
    @(negedge clk);
    phase_valid = 1'b0;
    in_valid = 1'b1;
    in_i = 12'(extreme_sample());
    in_q = 12'(extreme_sample());
    in_ontime = 1'($urandom);
    in_count = 8'($urandom);
    in_stamp = 24'($urandom);
    expected = sat(previous + (longint'(error) <<< ki), FREQUENCY_BOUND_BITS + 1);
    if (frequency !== 24'(expected)) begin
      $error("%s: word %0d, expected %0d (was %0d, error %0d, ki %0d)", label, frequency, expected, previous, error, ki);
      errors++;
    end
    directed++;
  endtask

  // steps toward a target inside the bound
  task automatic walk_to(longint target);
    repeat (32) begin
      longint difference;
      longint magnitude;
      int ki;
      difference = target - longint'(frequency);
      if (difference == 0) break;
      magnitude = difference < 0 ? -difference : difference;
      ki = 0;
      while ((magnitude >> ki) > 2047 && ki < 15) ki++;
      magnitude = magnitude >> ki;
      if (magnitude > 2047) magnitude = 2047;
      update(difference < 0 ? -int'(magnitude) : int'(magnitude), ki, "walk");
    end
    if (longint'(frequency) != target) begin
      $error("walk: word %0d, target %0d", frequency, target);
      errors++;
    end
  endtask

  task automatic bound_checks();
    phase_kp = 4'd15;

    // upper edge
    walk_to(BOUND - 1);
    update(1, 0, "outward at B - 1");
    update(2047, 15, "outward at B - 1, ki 15");
    update(0, 0, "zero at B - 1");
    update(-1, 0, "inward at B - 1");
    update(1, 0, "outward at B - 2");
    update(1, 0, "outward at B - 1 again");

    // lower edge
    walk_to(-BOUND);
    update(-1, 0, "outward at -B");
    update(-2048, 15, "outward at -B, ki 15");
    update(0, 0, "zero at -B");
    update(1, 0, "inward at -B");
    update(-1, 0, "outward at -B + 1");
    update(-1, 0, "outward at -B again");

    // one step from zero to either edge, and from edge to edge
    walk_to(0);
    update(2047, 15, "outward from zero, ki 15");
    update(-2048, 15, "upper edge to lower edge");
    update(2047, 15, "lower edge to upper edge");
    walk_to(0);
    update(-2048, 15, "outward from zero to the lower edge");
    walk_to(0);

    @(negedge clk);
    in_valid = 1'b0;
  endtask

  initial begin
    for (int index = 0; index < 1024; index++) begin
      real ideal;
      real difference;
      ideal = 2047.0 * $sin(2.0 * 3.14159265358979 * (index + 0.5) / 1024.0);
      difference = table_sine(index) - ideal;
      if (difference > 0.5001 || difference < -0.5001) begin
        $error("sine of index %0d is %0d, ideal %f", index, table_sine(index), ideal);
        errors++;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    bound_checks();
    run(3000, 6, 1, 20, 2047);
    run(3000, 15, 15, 5, 2047);
    run(3000, 0, 0, 50, 300);
    run(3000, 10, 4, 30, 2047);
    run(3000, 3, 0, 10, 50);

    repeat (LATENCY + 2) @(negedge clk);
    if (pending.size() != 0) begin
      $error("%0d outputs missing", pending.size());
      errors++;
    end
    $display("derotator: %0d outputs checked, %0d directed updates, %0d errors", checked, directed, errors);
    $display("derotator: word held at the bound %0d times above and %0d below", held_above, held_below);
    if (held_above == 0 || held_below == 0) begin
      $error("bound not exercised on both sides");
      errors++;
    end
    if (errors != 0 || checked < 5000) begin
      $fatal(1, "derotator test failed");
    end
    $display("PASS");
    $finish;
  end
endmodule
