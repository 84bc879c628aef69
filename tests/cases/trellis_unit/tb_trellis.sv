`timescale 1ns / 1ps

module tb_trellis;

  import demod_pkg::*;
  import demod_tables_pkg::*;

  localparam int PATTERNS = 2 * STATES;
  localparam int METRIC_WIDTH = 18;
  localparam int MODULUS = 1 << METRIC_WIDTH;
  localparam int FILL = TRACEBACK;
  localparam int OFFSET = MEMORY + 1;
  localparam int SYMBOLS = 1200;
  localparam int DEPTH = 4096;

  logic core_clk;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ontime = 1'b0;
  logic signed [SAMPLE_WIDTH-1:0] in_i = '0;
  logic signed [SAMPLE_WIDTH-1:0] in_q = '0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic dec_valid;
  logic dec_bit;
  logic dec_parity;
  logic signed [SAMPLE_WIDTH-1:0] dec_err;
  logic [TAG_WIDTH-1:0] dec_tag;
  logic out_valid;
  logic out_bit;
  logic [1:0] scan_out;

  trellis dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ontime  (in_ontime),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_tag     (in_tag),
    .dec_valid  (dec_valid),
    .dec_bit    (dec_bit),
    .dec_parity (dec_parity),
    .dec_err    (dec_err),
    .dec_tag    (dec_tag),
    .out_valid  (out_valid),
    .out_bit    (out_bit)
  );

  initial begin
    core_clk = 1'b0;
    forever #4.255 core_clk = !core_clk;
  end

  // edge count, read one step after each rising edge
  int edge_count;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) edge_count <= 0;
    else edge_count <= edge_count + 1;
  end

  // +dump=FILE lists every interpolant and result, for comparison with the reference model
  int dump = 0;

  // random numbers that are the same in every simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int noise(input int sigma);
    int sum;
    sum = 0;
    for (int n = 0; n < 12; n++) sum += int'(next_random() & 32'hFFF);
    return ((sum - 6 * 4096) * sigma) / 4096;
  endfunction

  function automatic int clamp12(input int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  // reference detector
  int metric [STATES];
  bit survivor [STATES][TRACEBACK];
  int model_symbols = 0;
  int model_parity = 0;
  bit model_held = 0;
  int model_ontime = 0;
  int model_tag = 0;
  int max_spread = 0;
  int compare_ties = 0;
  int best_ties = 0;
  int clamp_high = 0;
  int clamp_low = 0;

  function automatic int wrap(input longint value);
    longint folded;
    folded = value % longint'(MODULUS);
    if (folded < 0) folded += longint'(MODULUS);
    return int'(folded);
  endfunction

  function automatic int signed_difference(input int a, input int b);
    int difference;
    difference = wrap(longint'(a) - longint'(b));
    return difference >= MODULUS / 2 ? difference - MODULUS : difference;
  endfunction

  // expected results, in order
  bit expect_bit [DEPTH];
  int expect_parity [DEPTH];
  int expect_err [DEPTH];
  int expect_tag [DEPTH];
  int expect_edge [DEPTH];
  int expect_sent [DEPTH];
  int expect_write = 0;
  int expect_read = 0;
  bit data_expect [DEPTH];
  int data_sent [DEPTH];
  int data_write = 0;
  int data_read = 0;

  function automatic void model_symbol(input int y0, input int y1, input int capture_edge, input int sent, input int sent_data);
    int branch [PATTERNS];
    int next_metric [STATES];
    bit decision [STATES];
    bit next_survivor [STATES][TRACEBACK];
    int best;
    int pattern;
    int error;
    int spread;

    for (int b = 0; b < PATTERNS; b++) begin
      longint sum;
      sum = longint'(trellis_ref0(b)) * y0 + longint'(trellis_ref1(b)) * y1 - longint'(trellis_energy(b));
      branch[b] = int'(sum >>> 9);
    end

    for (int s = 0; s < STATES; s++) begin
      int lower;
      int upper;
      lower = wrap(longint'(metric[(2 * s) % STATES]) + longint'(branch[2 * s]));
      upper = wrap(longint'(metric[(2 * s + 1) % STATES]) + longint'(branch[2 * s + 1]));
      decision[s] = signed_difference(upper, lower) > 0;
      if (upper == lower) compare_ties++;
      next_metric[s] = decision[s] ? upper : lower;
      for (int n = TRACEBACK - 1; n > 0; n--) next_survivor[s][n] = survivor[(2 * s + int'(decision[s])) % STATES][n - 1];
      next_survivor[s][0] = s[MEMORY - 1];
    end

    best = 0;
    for (int s = 1; s < STATES; s++) begin
      if (next_metric[s] == next_metric[best]) best_ties++;
      if (signed_difference(next_metric[s], next_metric[best]) > 0) best = s;
    end

    spread = 0;
    for (int s = 0; s < STATES; s++) begin
      if (signed_difference(next_metric[best], next_metric[s]) > spread) spread = signed_difference(next_metric[best], next_metric[s]);
    end
    if (spread > max_spread) max_spread = spread;

    pattern = 2 * best + int'(decision[best]);
    error = trellis_ref0(pattern) - y0;
    if (error > 2047) clamp_high++;
    if (error < -2048) clamp_low++;
    if (error > 2047) error = 2047;
    if (error < -2048) error = -2048;

    expect_bit[expect_write % DEPTH] = best[EARLY_INDEX];
    expect_parity[expect_write % DEPTH] = model_parity;
    expect_err[expect_write % DEPTH] = error;
    expect_tag[expect_write % DEPTH] = model_tag;
    expect_edge[expect_write % DEPTH] = capture_edge + 3;
    expect_sent[expect_write % DEPTH] = sent;
    expect_write++;

    if (model_symbols >= FILL) begin
      data_expect[data_write % DEPTH] = next_survivor[best][TRACEBACK - 1];
      data_sent[data_write % DEPTH] = sent_data;
      data_write++;
    end

    metric = next_metric;
    survivor = next_survivor;
    model_symbols++;
  endfunction

  // sent signs, index OFFSET + k is the early decision of symbol k
  bit sign [SYMBOLS + 2 * OFFSET];

  function automatic int pattern_of(input int symbol);
    int pattern;
    pattern = 0;
    for (int j = 0; j <= MEMORY; j++) begin
      if (sign[symbol + OFFSET + j - EARLY_INDEX - 1]) pattern |= 1 << j;
    end
    return pattern;
  endfunction

  // drive one interpolant, captured by the input register at the next edge
  task automatic drive(input bit ontime, input int on_axis, input int tag, input int gap);
    int other;
    other = noise(300);
    @(posedge core_clk);
    #1;
    in_valid = 1'b1;
    in_ontime = ontime;
    in_i = SAMPLE_WIDTH'(model_parity == 0 ? clamp12(on_axis) : clamp12(other));
    in_q = SAMPLE_WIDTH'(model_parity == 0 ? clamp12(other) : clamp12(on_axis));
    in_tag = TAG_WIDTH'(tag);
    if (dump != 0) $fdisplay(dump, "in %0d %0d %0d %0d", ontime, in_i, in_q, in_tag);
    for (int n = 1; n < gap; n++) begin
      @(posedge core_clk);
      #1;
      in_valid = 1'b0;
      in_i = SAMPLE_WIDTH'(noise(500));
      in_q = SAMPLE_WIDTH'(noise(500));
    end
  endtask

  // one symbol through the ideal channel given by the tables
  int ontime_edge;
  int mid_edge;

  task automatic send_symbol(input int symbol, input int sigma, input int gap_ontime, input int gap_mid);
    int pattern;
    int y0;
    int y1;
    int tag;
    pattern = pattern_of(symbol);
    y0 = clamp12(trellis_ref0(pattern) + noise(sigma));
    y1 = clamp12(trellis_ref1(pattern) + noise(sigma));
    tag = int'(next_random() & 32'h3FFFF);

    ontime_edge = edge_count + 2;
    drive(1'b1, y0, tag, gap_ontime);
    model_held = 1;
    model_ontime = y0;
    model_tag = tag;

    mid_edge = edge_count + 2;
    drive(1'b0, y1, 0, gap_mid);
    model_symbol(model_ontime, y1, mid_edge, int'(sign[symbol + OFFSET]), symbol >= FILL ? int'(sign[symbol + OFFSET + MEMORY - EARLY_INDEX - FILL]) : -1);
    model_held = 0;
    model_parity = 1 - model_parity;
  endtask

  // checks at every edge
  int errors = 0;
  int decisions = 0;
  int decision_misses = 0;
  int data_bits = 0;
  int data_misses = 0;
  int schedule_checks = 0;
  bit check_sent = 1'b1;

  initial begin
    forever begin
      @(posedge core_clk);
      #0.5;
      if (scan_out !== 2'b00) begin
        $error("scan_out is not held low");
        errors++;
      end
      if (dec_valid === 1'b1) begin
        int n;
        n = expect_read % DEPTH;
        if (expect_read >= expect_write) begin
          $error("decision with none expected at edge %0d", edge_count);
          errors++;
        end else begin
          if (edge_count != expect_edge[n]) begin
            $error("decision %0d at edge %0d, expected at %0d", expect_read, edge_count, expect_edge[n]);
            errors++;
          end else begin
            schedule_checks++;
          end
          if (dec_bit !== expect_bit[n] || dec_parity !== 1'(expect_parity[n]) || dec_err !== SAMPLE_WIDTH'(expect_err[n]) || dec_tag !== TAG_WIDTH'(expect_tag[n])) begin
            $error("decision %0d: bit %b parity %b err %0d tag %h, expected %b %0d %0d %h", expect_read, dec_bit, dec_parity, dec_err, dec_tag, expect_bit[n], expect_parity[n], expect_err[n], TAG_WIDTH'(expect_tag[n]));
            errors++;
          end
          if (dump != 0) $fdisplay(dump, "dec %0d %0d %0d %0d", dec_bit, dec_parity, dec_err, dec_tag);
          decisions++;
          if (dec_bit !== 1'(expect_sent[n])) decision_misses++;
          expect_read++;
        end
      end else if (dec_valid !== 1'b0) begin
        $error("dec_valid unknown at edge %0d", edge_count);
        errors++;
      end
      if (out_valid === 1'b1) begin
        int n;
        n = data_read % DEPTH;
        if (data_read >= data_write) begin
          $error("data bit with none expected at edge %0d", edge_count);
          errors++;
        end else begin
          if (out_bit !== data_expect[n]) begin
            $error("data bit %0d is %b, expected %b", data_read, out_bit, data_expect[n]);
            errors++;
          end
          if (dump != 0) $fdisplay(dump, "out %0d", out_bit);
          if (data_sent[n] >= 0) begin
            data_bits++;
            if (out_bit !== 1'(data_sent[n])) data_misses++;
          end
          data_read++;
        end
      end else if (out_valid !== 1'b0) begin
        $error("out_valid unknown at edge %0d", edge_count);
        errors++;
      end
    end
  end

  task automatic run_sequence(input string name, input int sigma, input int cadence, input int limit_decisions, input int limit_data);
    int first_decision;
    int first_data;
    int start_decisions;
    int start_data;
    int start_decision_misses;
    int start_data_misses;
    int gap_ontime;
    int gap_mid;

    for (int n = 0; n < SYMBOLS + 2 * OFFSET; n++) sign[n] = next_random() % 2 == 1;
    start_decisions = decisions;
    start_data = data_bits;
    start_decision_misses = decision_misses;
    start_data_misses = data_misses;

    for (int k = 0; k < SYMBOLS; k++) begin
      if (cadence == 0) begin
        gap_ontime = 3;
        gap_mid = 3;
      end else begin
        gap_ontime = 2 + int'(next_random() % 2);
        gap_mid = 2 + int'(next_random() % 2);
      end
      send_symbol(k, sigma, gap_ontime, gap_mid);
      if (cadence == 0 && mid_edge != ontime_edge + 3) begin
        $error("stimulus lost the cycle 0 to 3 spacing");
        errors++;
      end
    end
    repeat (12) @(posedge core_clk);

    first_decision = decision_misses - start_decision_misses;
    first_data = data_misses - start_data_misses;
    $display("%s: %0d decisions, %0d differ from the sent signs; %0d data bits, %0d differ", name, decisions - start_decisions, first_decision, data_bits - start_data, first_data);
    if (first_decision > limit_decisions || first_data > limit_data) begin
      $error("%s: too many differences from the sent data", name);
      errors++;
    end
  endtask

  // symbols off the ideal channel: zeros give ties, full scale gives clamped errors
  task automatic run_values(input string name, input bit full_scale, input int count);
    int y0;
    int y1;
    int tag;
    for (int k = 0; k < count; k++) begin
      y0 = 0;
      y1 = 0;
      if (full_scale) begin
        y0 = next_random() % 2 == 1 ? 2047 : -2048;
        y1 = next_random() % 2 == 1 ? 2047 : -2048;
      end
      tag = int'(next_random() & 32'h3FFFF);
      drive(1'b1, y0, tag, 2);
      model_ontime = y0;
      model_tag = tag;
      mid_edge = edge_count + 2;
      drive(1'b0, y1, 0, 3);
      model_symbol(model_ontime, y1, mid_edge, -1, -1);
      model_parity = 1 - model_parity;
    end
    repeat (12) @(posedge core_clk);
    $display("%s: %0d compare ties, %0d best-state ties, %0d errors clamped high, %0d low", name, compare_ties, best_ties, clamp_high, clamp_low);
  endtask

  task automatic reset_detector();
    @(posedge core_clk);
    #1;
    in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1;
    rst_n = 1'b1;
    if (dump != 0) $fdisplay(dump, "reset");
    for (int s = 0; s < STATES; s++) begin
      metric[s] = 0;
      for (int n = 0; n < TRACEBACK; n++) survivor[s][n] = 0;
    end
    model_symbols = 0;
    model_parity = 0;
    model_held = 0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) random_state = 32'h1234_5678;
    if (random_state == 0) random_state = 1;
    begin
      string dump_name;
      if ($value$plusargs("dump=%s", dump_name)) dump = $fopen(dump_name, "w");
    end
    $display("STATES %0d, MEMORY %0d, TRACEBACK %0d, EARLY_INDEX %0d", STATES, MEMORY, TRACEBACK, EARLY_INDEX);

    reset_detector();
    run_sequence("noiseless, cycle 0 and 3", 0, 0, 0, 0);

    reset_detector();
    run_sequence("noiseless, 40 Msps cadence", 0, 1, 0, 0);

    reset_detector();
    run_sequence("noisy, sigma 128", 128, 1, SYMBOLS / 100, SYMBOLS / 100);

    reset_detector();
    run_sequence("noisy, sigma 256", 256, 1, SYMBOLS / 8, SYMBOLS / 8);

    reset_detector();
    run_values("zero samples", 1'b0, 80);

    reset_detector();
    run_values("full-scale samples", 1'b1, 600);
    if (compare_ties == 0 || best_ties == 0 || clamp_high == 0 || clamp_low == 0) begin
      $error("a tie or a clamped error was never reached");
      errors++;
    end

    // stray mid interpolant, repeated on-time, back-to-back symbol
    reset_detector();
    drive(1'b0, 700, 5, 2);
    drive(1'b1, -900, 11, 1);
    model_ontime = -900;
    drive(1'b1, 400, 12, 1);
    model_ontime = 400;
    model_tag = 12;
    mid_edge = edge_count + 2;
    drive(1'b0, 100, 0, 1);
    model_symbol(model_ontime, 100, mid_edge, -1, -1);
    model_parity = 1 - model_parity;
    for (int k = 0; k < 40; k++) begin
      model_tag = 100 + k;
      drive(1'b1, (k % 3 == 0) ? 600 : -600, 100 + k, 1);
      model_ontime = (k % 3 == 0) ? 600 : -600;
      mid_edge = edge_count + 2;
      drive(1'b0, -50, 0, 1);
      model_symbol(model_ontime, -50, mid_edge, -1, -1);
      model_parity = 1 - model_parity;
    end
    @(posedge core_clk);
    #1;
    in_valid = 1'b0;
    repeat (12) @(posedge core_clk);

    if (expect_read != expect_write || data_read != data_write) begin
      $error("%0d of %0d decisions and %0d of %0d data bits arrived", expect_read, expect_write, data_read, data_write);
      errors++;
    end
    $display("largest path metric spread %0d of %0d", max_spread, MODULUS / 2);
    if (max_spread >= MODULUS / 4) begin
      $error("path metric spread leaves too little margin for the modulo compare");
      errors++;
    end
    $display("%0d decisions on schedule, %0d data bits checked", schedule_checks, data_read);
    if (dump != 0) $fclose(dump);
    if (errors == 0) $display("PASS tb_trellis");
    else $error("FAIL tb_trellis: %0d errors", errors);
    $finish;
  end

endmodule
