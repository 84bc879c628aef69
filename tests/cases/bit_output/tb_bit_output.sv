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

  // bits that arrive after the input returns, and their order at the output
  bit track_return = 1'b0;
  bit returned [$];
  int returned_count = 0;
  int returned_pushed = 0;
  int returned_out = 0;
  int returned_errors = 0;
  longint bit32_cycle = -1;
  always @(posedge clk) if (track_return) begin
    if (in_valid) begin
      returned.push_back(in_bit);
      returned_count++;
      if (returned_count == 32) bit32_cycle = cycle;
    end
    if (dut.push) returned_pushed++;
  end

  // data at each rising edge: the first period after a start repeats out_data
  bit expect_filler = 1'b1;
  int bits_out = 0;
  int bit_errors = 0;
  int rises = 0;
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
      if (track_return) begin
        if (returned.size() == 0 || out_data !== returned.pop_front()) returned_errors++;
        returned_out++;
      end
    end
    rises++;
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

  // the same window with no FIFO event in it
  task automatic measure_steady(input real window_us, input string name);
    overflows = 0;
    underflows = 0;
    measure(window_us, name);
    if (overflows != 0 || underflows != 0) fail($sformatf("%s: %0d overflows, %0d underflows", name, overflows, underflows));
  endtask

  // rate loads, seen as steps of the rate register larger than the fill loop makes in a cycle
  int rate_loads = 0;
  logic [31:0] rate_before = '0;
  always @(negedge clk) begin
    if (rst_n && (dut.rate > rate_before + 1024 || dut.rate + 1024 < rate_before)) rate_loads++;
    rate_before = dut.rate;
  end

  // input bits stop for a while with the lock held
  task automatic pause(input real pause_us);
    source_on = 1'b0;
    #(pause_us * 1000.0);
    source_on = 1'b1;
  endtask

  // rate register against the input rate
  function automatic real rate_error_ppm();
    real expected;
    expected = symbol_rate_mhz * core_period_ns / 1000.0 * 4294967296.0;
    return (real'(dut.rate) / expected - 1.0) * 1.0e6;
  endfunction

  function automatic bit rate_near(input real limit_ppm);
    return rate_error_ppm() < limit_ppm && rate_error_ppm() > -limit_ppm;
  endfunction

  // the rate window loads within 0.2% of the input, a whole window after it can open
  localparam int RATE_LIMIT_CYCLES = 16500;
  task automatic check_rate(input string name, input int already_waited);
    int waited;
    waited = already_waited;
    while (!rate_near(2000.0) && waited < RATE_LIMIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited < RATE_LIMIT_CYCLES) begin
      $display("%s: rate register within %0.0f ppm of the input %0d cycles after the window could open",
               name, rate_error_ppm(), waited);
    end else begin
      fail($sformatf("%s: rate register still %0.0f ppm from the input %0d cycles after the window could open",
                     name, rate_error_ppm(), waited));
    end
  endtask

  // input returns to an empty FIFO
  int rises_at_return;
  task automatic start_return();
    if (accepted.size() != 0 || fill !== 0) fail($sformatf("FIFO not empty before the return (fill %0d)", fill));
    returned.delete();
    returned_count = 0;
    returned_pushed = 0;
    returned_out = 0;
    returned_errors = 0;
    bit32_cycle = -1;
    rises_at_return = rises;
    track_return = 1'b1;
  endtask

  // out_clk must rise within a bit period and 8 cycles of the 32nd bit after the return
  task automatic check_restart(input string name);
    int limit;
    int waited;
    limit = int'(1000.0 / (symbol_rate_mhz * core_period_ns)) + 8;
    wait (returned_count >= 32);
    if (rises != rises_at_return) fail($sformatf("%s: out_clk ran before 32 bits had arrived", name));
    waited = 0;
    while (rises == rises_at_return && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    #2;
    if (rises == rises_at_return) begin
      fail($sformatf("%s: out_clk still low %0d cycles after the 32nd bit", name, waited));
    end else begin
      $display("%s: out_clk rose %0d cycles after the 32nd bit (limit %0d)", name, rise_cycle - bit32_cycle, limit);
      if (rise_cycle < bit32_cycle || rise_cycle - bit32_cycle > limit) begin
        fail($sformatf("%s: out_clk rose %0d cycles after the 32nd bit", name, rise_cycle - bit32_cycle));
      end
    end
  endtask

  // every bit after the return is accepted and sent in order
  task automatic end_return(input string name);
    track_return = 1'b0;
    $display("%s: %0d of %0d bits after the return accepted, %0d sent, %0d out of order",
             name, returned_pushed, returned_count, returned_out, returned_errors);
    if (returned_pushed != returned_count) fail($sformatf("%s: %0d bits after the return discarded", name, returned_count - returned_pushed));
    if (returned_errors != 0 || returned_out < returned_count / 2) fail($sformatf("%s: bits after the return not sent in order", name));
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

  longint window_closed;

  // bits in each quarter of the open window, counted as the rate window counts them
  int quarter_bits [4];
  always @(posedge clk) if (rst_n && dut.window_open) begin
    if (dut.window_count == 0) quarter_bits = '{0, 0, 0, 0};
    if (in_valid) quarter_bits[dut.window_count / 4096]++;
  end

  // A pause 6,000 cycles into the first window, in its second quarter. A window whose quarters
  // differ by more than 3 bits starts nothing, and the next whole window starts the output.
  int spreads_seen [int];
  task automatic first_window_pause(input int pause_cycles, input string name);
    int quarters [4];
    int spread;
    bit rejected;
    restart(8.51, 20.0);
    source_on = 1'b1;
    wait (dut.window_open);
    repeat (6000) @(negedge clk);
    source_on = 1'b0;
    repeat (pause_cycles) @(negedge clk);
    source_on = 1'b1;
    wait (!dut.window_open);
    window_closed = cycle;
    quarters = quarter_bits;
    spread = quarters.max()[0] - quarters.min()[0];
    rejected = spread > 3;
    spreads_seen[spread] = 1;
    repeat (100) @(posedge clk);
    if (rejected && (running || fill !== 0)) fail($sformatf("%s: output started from that window", name));
    while (!running && cycle - window_closed < 16700) @(posedge clk);
    if (!running) begin
      fail($sformatf("%s: output not started 16,700 cycles after that window", name));
      wait (running);
    end
    $display("%s: quarters %0d %0d %0d %0d, output started %0d cycles after that window, rate register %0.0f ppm from the input",
             name, quarters[0], quarters[1], quarters[2], quarters[3], cycle - window_closed, rate_error_ppm());
    if (rejected && cycle - window_closed < 16384) fail($sformatf("%s: output started %0d cycles after that window", name, cycle - window_closed));
    if (!rejected && cycle - window_closed > 300) fail($sformatf("%s: output not started from that window", name));
    if (!rate_near(2000.0)) fail($sformatf("%s: output started at a rate %0.0f ppm from the input", name, rate_error_ppm()));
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

    // input and lock lost for 100 us, back at the same rate
    locked = 1'b0;
    source_on = 1'b0;
    #100_000;
    underflows = 0;
    start_return();
    source_on = 1'b1;
    locked = 1'b1;
    check_restart("same rate after 100 us");
    #400_000;
    end_return("same rate after 100 us");
    $display("same rate after 100 us: rate register %0.0f ppm from the input", rate_error_ppm());
    measure_steady(500.0, "20 Msym/s after 100 us without lock");

    // 200 us without input or lock, back at half the rate
    locked = 1'b0;
    source_on = 1'b0;
    #200_000;
    symbol_rate_mhz = 10.0;
    underflows = 0;
    start_return();
    source_on = 1'b1;
    check_restart("half the rate after 200 us");
    #16_000;
    locked = 1'b1;
    check_rate("half the rate after 200 us", 0);
    $display("half the rate after 200 us: %0d underflows before the rate was loaded", underflows);
    #400_000;
    end_return("half the rate after 200 us");
    measure_steady(1000.0, "10 Msym/s after 200 us without lock");

    // lock lost for 2 us with the input stopped, back at twice the rate
    overflows = 0;
    underflows = 0;
    locked = 1'b0;
    source_on = 1'b0;
    #2000;
    symbol_rate_mhz = 20.0;
    source_on = 1'b1;
    locked = 1'b1;
    check_rate("twice the rate after 2 us", 0);
    $display("twice the rate after 2 us: %0d overflows before the rate was loaded", overflows);

    // The fill level falls from 64 and passes below 32 by about 4 bits before
    // it settles, so the rate is measured 2 ms after the load.
    #2_000_000;
    if (underflows != 0) fail($sformatf("%0d underflows after 2 us without lock", underflows));
    overflows = 0;
    measure(1000.0, "20 Msym/s after 2 us without lock");
    if (overflows != 0 || underflows != 0) fail($sformatf("%0d overflows, %0d underflows after 2 us without lock", overflows, underflows));

    // the rate halves with the lock held: the first underflow opens a window
    underflows = 0;
    symbol_rate_mhz = 10.0;
    wait (underflows != 0);
    check_rate("half the rate with the lock held", 0);
    #2_000_000;
    measure_steady(1000.0, "10 Msym/s with the lock held");

    // and back to twice the rate with the lock held: the first overflow opens a window
    symbol_rate_mhz = 20.0;
    wait (overflows != 0);
    check_rate("twice the rate with the lock held", 0);
    #2_000_000;
    measure_steady(1000.0, "20 Msym/s with the lock held");

    // input and lock lost, then 8 Msym/s before the detector locks again
    locked = 1'b0;
    source_on = 1'b0;
    wait (underflow_event);
    #20_000;
    symbol_rate_mhz = 8.0;
    start_return();
    source_on = 1'b1;
    check_restart("8 Msym/s without lock");
    #50_000;
    if (rate_near(100000.0)) fail("rate measured before the detector locked again");
    locked = 1'b1;
    #(5000 * core_period_ns);
    if (rate_near(100000.0)) fail("rate loaded inside the window");

    // a loss of lock inside the window drops it
    locked = 1'b0;
    #(2000 * core_period_ns);
    locked = 1'b1;
    repeat (16300) @(posedge clk);
    if (rate_near(100000.0)) fail("rate loaded before a whole window after the lock returned");
    check_rate("8 Msym/s after a dropped window", 16300);
    #400_000;
    end_return("8 Msym/s without lock");
    measure_steady(1000.0, "8 Msym/s after running dry");

    // back to 20 Msym/s the same way
    locked = 1'b0;
    source_on = 1'b0;
    wait (underflow_event);
    #20_000;
    symbol_rate_mhz = 20.0;
    source_on = 1'b1;
    #20_000;
    locked = 1'b1;
    check_rate("20 Msym/s after running dry", 0);
    #2_000_000;
    measure_steady(1000.0, "20 Msym/s after running dry");

    // lock back before the input, so the window waits for the first bit
    locked = 1'b0;
    source_on = 1'b0;
    wait (underflow_event);
    #20_000;
    locked = 1'b1;
    #50_000;
    symbol_rate_mhz = 16.0;
    source_on = 1'b1;
    check_rate("16 Msym/s after the lock", 0);

    // a fall of the lock in the last cycle of a window drops it
    locked = 1'b0;
    symbol_rate_mhz = 12.0;
    #(2000 * core_period_ns);
    @(negedge clk) locked = 1'b1;
    do @(posedge clk); while (in_valid !== 1'b1);
    repeat (16383) @(posedge clk);
    @(negedge clk) locked = 1'b0;
    @(negedge clk) locked = 1'b1;
    repeat (100) @(posedge clk);
    if (rate_near(100000.0)) fail("rate loaded from a window whose last cycle was without lock");
    check_rate("12 Msym/s after a window dropped in its last cycle", 100);
    #300_000;

    // a flood overflows
    @(negedge clk) flood = 1'b1;
    repeat (100) @(negedge clk);
    flood = 1'b0;
    if (overflows == 0) fail("no overflow event");
    #300_000;

    // pauses of the bits inside the first window
    for (int pause_cycles = 6; pause_cycles <= 30; pause_cycles += 3) begin
      first_window_pause(pause_cycles, $sformatf("first window with a pause of %0d cycles", pause_cycles));
    end
    if (!spreads_seen.exists(3) || !spreads_seen.exists(4)) fail("no first window with quarters 3 and 4 bits apart");
    first_window_pause(2350, "first window with a pause of 20 us");
    #300_000;
    measure_steady(500.0, "20 Msym/s after a first window with a pause");

    // A pause of the bits with the lock held asks for a window, and a second pause falls inside it.
    // Neither window may load a rate, because the symbol rate has not changed.
    rate_loads = 0;
    overflows = 0;
    pause(20.0);
    wait (dut.window_open);
    repeat (6000) @(posedge clk);
    pause(20.0);
    #600_000;
    $display("two pauses of 20 us with the lock held: %0d rate loads, %0d overflows, rate register %0.0f ppm from the input",
             rate_loads, overflows, rate_error_ppm());
    if (rate_loads != 0) fail($sformatf("%0d rate loads from windows with a pause of the bits", rate_loads));
    if (overflows != 0) fail($sformatf("%0d overflows after pauses of the bits at an unchanged rate", overflows));
    measure_steady(500.0, "20 Msym/s after pauses with the lock held");

    // a new rate inside a window that a short fall of the lock opened: the next window loads it
    @(negedge clk) locked = 1'b0;
    @(negedge clk) locked = 1'b1;
    wait (dut.window_open);
    repeat (6000) @(posedge clk);
    symbol_rate_mhz = 18.0;
    wait (!dut.window_open);
    check_rate("18 Msym/s from inside a window", 0);
    #2_000_000;
    measure_steady(1000.0, "18 Msym/s after a change inside a window");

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
    #40_000_000;
    $display("FAIL bit_output: time-out");
    $finish;
  end

endmodule
