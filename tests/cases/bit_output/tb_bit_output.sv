`timescale 1ns/1ps

module tb_bit_output;

  real core_period_ns = 8.51;
  real symbol_rate_mhz = 20.0;
  logic clk = 1'b0;
  logic rst_n;
  logic in_valid = 1'b0;
  logic in_bit = 1'b0;
  logic locked = 1'b0;
  logic out_clk, out_data, running, overflow_event, underflow_event;
  logic [6:0] fill;
  int errors = 0;

  always #(core_period_ns / 2.0) clk = !clk;

  bit_output dut (
    .clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_bit(in_bit), .locked(locked), .out_clk(out_clk), .out_data(out_data),
    .fill(fill), .running(running), .overflow_event(overflow_event), .underflow_event(underflow_event));

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("ERROR %s at %0t", message, $time);
  endtask

  // detector bits at the symbol rate, on core cycles, in bursts of up to two
  bit source_on = 1'b0;
  bit flood = 1'b0;
  real source_phase = 0.0;
  int unsigned seed = 7;
  always @(posedge clk) begin
    in_valid <= 1'b0;
    if (flood) begin
      in_valid <= 1'b1;
      in_bit <= 1'($urandom(seed));
      seed = seed + 1;
    end else if (source_on) begin
      source_phase = source_phase + symbol_rate_mhz * core_period_ns / 1000.0;
      if (source_phase >= 1.0) begin
        source_phase = source_phase - 1.0;
        in_valid <= 1'b1;
        in_bit <= 1'($urandom(seed));
        seed = seed + 1;
      end
    end
  end

  // bits accepted into the FIFO, in order
  bit accepted [$];
  always @(posedge clk) if (dut.push) accepted.push_back(in_bit);

  // clock shape and data change, counted in core cycles
  longint cycle = 0;
  longint rise_cycle = -1;
  longint fall_cycle = -1;
  longint change_cycle = -1;
  int shortest_low = 1000;
  int five_cycle_periods = 0;
  logic out_clk_seen = 1'b0;
  logic out_data_seen = 1'b0;
  always @(posedge clk) begin
    #1;
    cycle++;
    if (!rst_n) begin
      rise_cycle = -1;
      fall_cycle = -1;
    end else begin
    if (out_data !== out_data_seen) begin
      change_cycle = cycle;
      if (out_clk !== 1'b0 || out_clk_seen !== 1'b1) fail("out_data changed away from a falling edge");
    end
    if (out_clk === 1'b1 && out_clk_seen === 1'b0) begin
      if (fall_cycle >= 0 && cycle - fall_cycle < 2) fail($sformatf("low for %0d cycles", cycle - fall_cycle));
      if (fall_cycle >= 0 && cycle - fall_cycle < shortest_low) shortest_low = int'(cycle - fall_cycle);
      if (rise_cycle >= 0 && cycle - rise_cycle == 5) five_cycle_periods++;
      rise_cycle = cycle;
    end
    if (out_clk === 1'b0 && out_clk_seen === 1'b1) begin
      if (cycle - rise_cycle != 3) fail($sformatf("high for %0d cycles", cycle - rise_cycle));
      fall_cycle = cycle;
    end
    end
    out_clk_seen = out_clk;
    out_data_seen = out_data;
  end

  // data at each rising edge: the first period after a start repeats out_data
  bit expect_filler = 1'b1;
  int bits_out = 0;
  int bit_errors = 0;
  realtime first_rise = 0;
  realtime last_rise = 0;
  int rises_in_window = 0;
  bit window_open = 1'b0;
  always @(posedge out_clk) begin
    if (expect_filler) begin
      expect_filler = 1'b0;
    end else if (accepted.size() == 0) begin
      fail("bit clock with no bit accepted");
    end else begin
      if (out_data !== accepted.pop_front()) bit_errors++;
      bits_out++;
    end
    if (window_open) begin
      if (rises_in_window == 0) first_rise = $realtime;
      last_rise = $realtime;
      rises_in_window++;
    end
  end

  int overflows = 0;
  int underflows = 0;
  always @(posedge clk) begin
    if (overflow_event) overflows++;
    if (underflow_event) begin
      underflows++;
      expect_filler = 1'b1;
    end
  end

  int fill_low = 64;
  int fill_high = 0;
  bit track_fill = 1'b0;
  always @(posedge clk) if (track_fill) begin
    if (fill < fill_low) fill_low = fill;
    if (fill > fill_high) fill_high = fill;
  end

  // mean output rate over a window, against the input rate
  task automatic measure(input real window_us, input string name);
    real rate_mhz;
    real ppm;
    fill_low = 64;
    fill_high = 0;
    track_fill = 1'b1;
    rises_in_window = 0;
    window_open = 1'b1;
    #(window_us * 1000.0);
    window_open = 1'b0;
    track_fill = 1'b0;
    rate_mhz = (rises_in_window - 1) / ((last_rise - first_rise) / 1000.0);
    ppm = (rate_mhz / symbol_rate_mhz - 1.0) * 1.0e6;
    $display("%s: %0d bit periods in %0.0f us, mean %0.5f MHz (%0.1f ppm), fill %0d to %0d, shortest low %0d, 5-cycle periods %0d",
             name, rises_in_window, window_us, rate_mhz, ppm, fill_low, fill_high, shortest_low, five_cycle_periods);
    // the fill level moves by a bit or two across a window
    if (ppm > 3.0e6 / rises_in_window || ppm < -3.0e6 / rises_in_window)
      fail($sformatf("%s: mean rate %0.1f ppm from the input", name, ppm));
  endtask

  task automatic restart(input real period_ns, input real rate_mhz);
    rst_n = 1'b0;
    source_on = 1'b0;
    core_period_ns = period_ns;
    symbol_rate_mhz = rate_mhz;
    accepted.delete();
    expect_filler = 1'b1;
    overflows = 0;
    underflows = 0;
    five_cycle_periods = 0;
    shortest_low = 1000;
    #100;
    if (out_clk !== 1'b0 || out_data !== 1'b0 || fill !== 0 || running !== 1'b0) fail("outputs in reset");
    @(negedge clk) rst_n = 1'b1;
  endtask

  realtime started;

  initial begin
    rst_n = 1'b0;

    // nominal: 20 Msym/s on a 117.5 MHz core
    restart(8.51, 20.0);
    #2000;
    if (out_clk !== 1'b0 || running) fail("output ran with no input");
    source_on = 1'b1;
    #200_000;
    if (out_clk !== 1'b0 || running) fail("output ran before the detector locked");
    locked = 1'b1;
    started = $realtime;
    wait (running);
    $display("output started %0.1f us after lock", ($realtime - started) / 1000.0);
    if ($realtime - started < 16384 * 8.51) fail("started before the rate window");
    #300_000;
    measure(1000.0, "20 Msym/s");
    if (overflows != 0 || underflows != 0) fail($sformatf("%0d overflows, %0d underflows", overflows, underflows));

    // input stops: underflow, clock low, restart at half full
    source_on = 1'b0;
    wait (underflow_event);
    @(negedge clk);
    if (running || out_clk !== 1'b0) fail("still running after underflow");
    #5000;
    if (out_clk !== 1'b0) fail("out_clk ran while empty");
    source_on = 1'b1;
    wait (running);
    if (fill !== 7'd32) fail($sformatf("restarted at fill %0d", fill));
    #200_000;
    underflows = 0;
    measure(300.0, "after restart");
    if (underflows != 0 || overflows != 0) fail("FIFO events after the restart");

    // input and lock lost, then a new symbol rate without rst_n
    locked = 1'b0;
    source_on = 1'b0;
    wait (underflow_event);
    #20_000;
    symbol_rate_mhz = 8.0;
    source_on = 1'b1;
    #50_000;
    if (running || out_clk !== 1'b0) fail("output ran before the detector locked again");
    locked = 1'b1;
    #(5000 * core_period_ns);
    if (running) fail("output ran inside the rate window");

    // a loss of lock inside the window closes it
    locked = 1'b0;
    #(2000 * core_period_ns);
    locked = 1'b1;
    started = $realtime;
    wait (running);
    $display("output started %0.1f us after lock returned", ($realtime - started) / 1000.0);
    if ($realtime - started < 16384 * core_period_ns) fail("started before a whole window after lock returned");
    if (fill !== 7'd32) fail($sformatf("started at fill %0d at 8 Msym/s", fill));
    #300_000;
    overflows = 0;
    underflows = 0;
    measure(1000.0, "8 Msym/s after running dry");
    if (overflows != 0 || underflows != 0) fail($sformatf("%0d overflows, %0d underflows at 8 Msym/s", overflows, underflows));

    // back to 20 Msym/s the same way
    locked = 1'b0;
    source_on = 1'b0;
    wait (underflow_event);
    #20_000;
    symbol_rate_mhz = 20.0;
    source_on = 1'b1;
    #20_000;
    locked = 1'b1;
    wait (running);
    #300_000;
    overflows = 0;
    underflows = 0;
    measure(1000.0, "20 Msym/s after running dry");
    if (overflows != 0 || underflows != 0) fail($sformatf("%0d overflows, %0d underflows at 20 Msym/s", overflows, underflows));

    // a flood overflows
    @(negedge clk) flood = 1'b1;
    repeat (100) @(negedge clk);
    flood = 1'b0;
    if (overflows == 0) fail("no overflow event");
    #300_000;

    // top of the range: 20.01 Msym/s, core 100 ppm slow
    restart(8.51 * 1.0001, 20.01);
    source_on = 1'b1;
    wait (running);
    #400_000;
    measure(800.0, "20.01 Msym/s, core 100 ppm slow");
    if (five_cycle_periods == 0) fail("no 5-cycle period at 20.01 Msym/s");
    if (overflows != 0 || underflows != 0) fail($sformatf("%0d overflows, %0d underflows", overflows, underflows));

    // bottom of the range: 2 Msym/s, core 100 ppm fast
    restart(8.51 * 0.9999, 2.0);
    source_on = 1'b1;
    wait (running);
    #600_000;
    measure(1000.0, "2 Msym/s, core 100 ppm fast");
    if (overflows != 0 || underflows != 0) fail($sformatf("%0d overflows, %0d underflows", overflows, underflows));

    // a step of 1,000 ppm in the input rate is absorbed by the fill correction
    restart(8.51, 20.0);
    source_on = 1'b1;
    wait (running);
    #200_000;
    symbol_rate_mhz = 20.02;
    fill_low = 64;
    fill_high = 0;
    track_fill = 1'b1;
    #1_000_000;
    track_fill = 1'b0;
    $display("input rate step of 1,000 ppm: fill %0d to %0d", fill_low, fill_high);
    if (fill_low < 28 || fill_high > 36) fail("fill correction too weak");
    measure(500.0, "20.02 Msym/s after the step");
    if (overflows != 0 || underflows != 0) fail($sformatf("%0d overflows, %0d underflows", overflows, underflows));

    // above the range: the bit clock keeps its shape and the FIFO overflows
    restart(8.51, 25.0);
    source_on = 1'b1;
    wait (running);
    #300_000;
    $display("25 Msym/s: shortest low %0d, %0d overflows", shortest_low, overflows);
    if (overflows == 0) fail("no overflow above the range");
    source_on = 1'b0;
    #20_000;

    // reset in mid-run
    rst_n = 1'b0;
    #1 if (out_clk !== 1'b0 || fill !== 0 || running) fail("reset in mid-run");

    $display("%0d bits out, %0d bit errors", bits_out, bit_errors);
    if (bit_errors != 0) fail("bit errors");
    if (errors == 0) $display("PASS bit_output");
    else $display("FAIL bit_output: %0d errors", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL bit_output: time-out");
    $finish;
  end

endmodule
