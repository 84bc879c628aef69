diff --git a/model/demod.py b/model/demod.py
index 0a52469..817e71a 100644
--- a/model/demod.py
+++ b/model/demod.py
@@ -32,6 +32,9 @@ DECISION_TO_PHASE = 3
 DECISION_TO_WEIGHT = 4
 DECISION_TO_TIMING = 4
 
+# timing loop integrator, 64 steps of adj
+INTEGRATOR_LIMIT = 1 << 22
+
 
 def sat(value, bits):
     high = (1 << (bits - 1)) - 1
@@ -191,7 +194,8 @@ class LoopFilter:
         self.adj = 0
 
     def step(self, error):
-        self.integ = sat(self.integ + (error << self.ki), 32)
+        self.integ = clamp(self.integ + (error << self.ki), -INTEGRATOR_LIMIT,
+                           INTEGRATOR_LIMIT - 1)
         self.adj = clamp((self.integ + (error << self.kp)) >> 16, -1024, 1023)
         return self.adj
 
@@ -710,6 +714,53 @@ def restart_actions(side, at_us, hold_us):
             int((at_us + hold_us) * 1e-6 * CORE_HZ): start}
 
 
+def timing_gain_return(config=None, window_symbols=2000):
+    """TIMING_KI at 15 from 100 us to 200 us, judged from 2,000 symbols later.
+
+    Every symbol sent in the window must come out as one bit, without error,
+    with all three lock flags high throughout.
+    """
+    def cycle(us):
+        return int(us * 1e-6 * CORE_HZ)
+
+    def timing_ki(value):
+        def write(rx):
+            rx.config["TIMING_KI"] = value
+            for p in rx.pol.values():
+                p.loop.ki = value
+        return write
+
+    marks = {}
+
+    def mark(name):
+        def record(rx):
+            marks[name] = len(rx.bits)
+        return record
+
+    window_us = window_symbols / 20.0
+    opens = 200.0 + window_us
+    closes = opens + window_us
+    actions = {cycle(100.0): timing_ki(15), cycle(200.0): timing_ki(4),
+               cycle(opens): mark("opens"), cycle(closes): mark("closes")}
+    scenario = Scenario(bits=int((closes + 30.0) * 20) + 40, sample_ppm=(0.0, 0.0))
+    result = run_case("TIMING_KI 15 and back", scenario, config=config,
+                      actions=actions, quiet=True)
+    receiver = result["receiver"]
+    rows = [row for row in receiver.trace
+            if cycle(opens) <= row[0] <= cycle(closes)]
+    count = marks["closes"] - marks["opens"]
+    found = count_errors(scenario.data, receiver.bits[:marks["closes"]],
+                         marks["opens"])
+    errors = None if found is None else found[0]
+    locked = all(row[1] and row[2] and row[6] for row in rows)
+    print(f"TIMING_KI 15 and back: {count} bits for {window_symbols} symbols "
+          f"sent from {opens:.0f} us, {errors} errors, lock flags "
+          f"{'high' if locked else 'low'} in the window, adj "
+          f"{rows[0][5]} {rows[0][9]} at its start, integrators "
+          f"{receiver.pol['l'].loop.integ} {receiver.pol['r'].loop.integ}")
+    return abs(count - window_symbols) <= 8 and errors == 0 and locked
+
+
 def passed(result, lock_us=100.0, bits=10000):
     return result["lock_us"] is not None and result["lock_us"] <= lock_us \
         and result["errors"] == 0 and result["bits"] >= bits
@@ -780,6 +831,9 @@ def check(config=None):
         and receiver.pol["r"].gain.weight >= 512
     failures += judge("RHCP restart at 200 us", restart_ok, misses)
 
+    failures += judge("TIMING_KI 15 and back", timing_gain_return(config),
+                      misses)
+
     print("check", "FAIL" if failures else "PASS")
     return failures
 
diff --git a/tb/akikiki_tb.sv b/tb/akikiki_tb.sv
index ab7c8bd..5901616 100644
--- a/tb/akikiki_tb.sv
+++ b/tb/akikiki_tb.sv
@@ -132,6 +132,14 @@ module akikiki_tb;
     if (watching)
       lock_seen |= out_lock;
 
+  // lock flags seen low while the bench watches
+  logic [2:0] unlock_seen;
+  bit watching_lock;
+
+  always @(out_lock)
+    if (watching_lock)
+      unlock_seen |= ~out_lock;
+
   // core clock, with edges placed on absolute times so that an offset in ppm does not round away
   task automatic run_core_clock();
     real edge_ns;
@@ -554,6 +562,78 @@ module akikiki_tb;
     spi.write(CONTROL, 32'h3, 40);
     expect_reg(CONTROL, 32'h0);
     expect_clean(20.0, "after a cut frame");
+
+    timing_gain_return();
+  endtask
+
+  // TIMING_KI is raised to 15 for 100 us and set back. From 2,000 symbols after the second write
+  // the output must carry one bit for each symbol sent, with no error, and every lock flag must
+  // stay high. A loop left at the adj clamp runs 1.6% fast or slow, about 32 bits in the window,
+  // while the FIFO fill moves the count by a few bits at most, hence the margin of 8.
+  task automatic timing_gain_return();
+    localparam int WINDOW_SYMBOLS = 2000;
+    localparam int COUNT_MARGIN = 8;
+    real written_ns;
+    real window_ns;
+    longint rises_start;
+    longint delivered;
+    longint errors_before;
+    longint lost_before;
+    int resyncs_before;
+    longint errors;
+    longint lost;
+    int resyncs;
+    logic [31:0] fill_start;
+    logic [31:0] fill_end;
+    logic [31:0] events;
+
+    hold_bits();
+    write_reg(LOOP_CONFIG, LOOP_CONFIG_RESET | 32'h0000f000);
+    expect_reg(LOOP_CONFIG, 32'h0015fd28);
+    $display("timing gain: TIMING_KI 15 from %0.2f us", now_us());
+    pause_us(100.0);
+    write_reg(LOOP_CONFIG, LOOP_CONFIG_RESET);
+    written_ns = $realtime;
+    $display("timing gain: TIMING_KI 4 again at %0.2f us", now_us());
+    window_ns = WINDOW_SYMBOLS * symbol_ns;
+    #(written_ns + window_ns - 2500.0 - $realtime);
+    irq_clear_all();
+    #(written_ns + window_ns - $realtime);
+
+    // The checker may still be finding its place after a slip just before the window, and its
+    // count of lost bits then holds the slips of the disturbance, so it is read once aligned.
+    rises_start = bits.rises;
+    unlock_seen = ~out_lock;
+    watching_lock = 1'b1;
+    $display("timing gain: window of %0d symbols from %0.2f us, output aligned %0d, lock flags %b", WINDOW_SYMBOLS,
+             now_us(), bits.aligned, out_lock);
+    bits.resume();
+    if (!bits.aligned)
+      wait_aligned(10.0, "timing gain");
+    errors_before = bits.errors;
+    lost_before = bits.lost_bits;
+    resyncs_before = bits.resyncs;
+    read_reg(OUTPUT, fill_start);
+    #(written_ns + 2.0 * window_ns - $realtime);
+    watching_lock = 1'b0;
+    delivered = bits.rises - rises_start;
+    errors = bits.errors - errors_before;
+    lost = bits.lost_bits - lost_before;
+    resyncs = bits.resyncs - resyncs_before;
+    read_reg(OUTPUT, fill_end);
+    read_reg(IRQ_STATUS, events);
+    $display("timing gain: %0d output bits for %0d symbols sent, %0d bit errors, %0d resyncs, %0d bits lost",
+             delivered, WINDOW_SYMBOLS, errors, resyncs, lost);
+    $display("timing gain: lock flags %b at the end, %b seen low, IRQ_STATUS 0x%02h, FIFO fill %0d then %0d",
+             out_lock, unlock_seen, events, fill_start[6:0], fill_end[6:0]);
+    check(delivered >= WINDOW_SYMBOLS - COUNT_MARGIN && delivered <= WINDOW_SYMBOLS + COUNT_MARGIN,
+          $sformatf("timing gain: %0d output bits for %0d symbols sent", delivered, WINDOW_SYMBOLS));
+    check(errors == 0 && resyncs == 0 && lost == 0,
+          $sformatf("timing gain: %0d bit errors, %0d resyncs, %0d bits lost", errors, resyncs, lost));
+    check(bits.aligned, "timing gain: output not aligned at the end");
+    check(unlock_seen == 3'b000 && out_lock == 3'b111,
+          $sformatf("timing gain: lock flags %b, seen low %b", out_lock, unlock_seen));
+    check((events & IRQ_FIFO) == 0, $sformatf("timing gain: output FIFO event (IRQ_STATUS 0x%02h)", events));
   endtask
 
   // each polarization's soft reset alone; the other carries the data, and the restarted one is combined again
@@ -1168,6 +1248,8 @@ module akikiki_tb;
     manual_mosi = 1'b0;
     watching = 1'b0;
     lock_seen = '0;
+    watching_lock = 1'b0;
+    unlock_seen = '0;
     lhcp.kind = lhcp.LINK;
     rhcp.kind = rhcp.LINK;
     lhcp.copy_lhcp = 1'b0;
diff --git a/tests/cases/error_detector/tb_error_detector.sv b/tests/cases/error_detector/tb_error_detector.sv
index 46e46f9..4f9aa12 100644
--- a/tests/cases/error_detector/tb_error_detector.sv
+++ b/tests/cases/error_detector/tb_error_detector.sv
@@ -78,6 +78,9 @@ module tb_error_detector;
   longint mid_real = 0;
   longint mid_imaginary = 0;
 
+  // the integrator is held to 64 steps of adj
+  localparam longint INTEGRATOR_LIMIT = longint'(1) <<< 22;
+
   longint integrator_model = 0;
   longint proportional_model = 0;
   bit adj_pending = 0;
@@ -94,6 +97,8 @@ module tb_error_detector;
   int directed_used = 0;
   int free_used = 0;
   int adj_limited = 0;
+  int integrator_high = 0;
+  int integrator_low = 0;
 
   function automatic longint sat(longint value, int bits);
     longint top = (longint'(1) <<< (bits - 1)) - 1;
@@ -102,6 +107,14 @@ module tb_error_detector;
     return value;
   endfunction
 
+  function automatic longint integrate(longint integrator, int error, int shift);
+    longint sum;
+    sum = integrator + (longint'(error) <<< shift);
+    if (sum > INTEGRATOR_LIMIT - 1) return INTEGRATOR_LIMIT - 1;
+    if (sum < -INTEGRATOR_LIMIT) return -INTEGRATOR_LIMIT;
+    return sum;
+  endfunction
+
   function automatic int on_axis(int parity, int i, int q);
     return parity != 0 ? q : i;
   endfunction
@@ -133,19 +146,21 @@ module tb_error_detector;
       adj_pending = 0;
       if (locked) begin
         if (directed_expected.size() > 0 && directed_expected[0].cycle == cycle) begin
-          integrator_model = sat(integrator_model + (longint'(directed_expected[0].value) <<< timing_ki), 32);
+          integrator_model = integrate(integrator_model, directed_expected[0].value, timing_ki);
           proportional_model = longint'(directed_expected[0].value) <<< timing_kp;
           adj_pending = 1;
           directed_used++;
         end
       end else begin
         if (free_expected.size() > 0 && free_expected[0].cycle == cycle) begin
-          integrator_model = sat(integrator_model + (longint'(free_expected[0].value) <<< timing_ki), 32);
+          integrator_model = integrate(integrator_model, free_expected[0].value, timing_ki);
           proportional_model = longint'(free_expected[0].value) <<< timing_kp;
           adj_pending = 1;
           free_used++;
         end
       end
+      if (adj_pending && integrator_model == INTEGRATOR_LIMIT - 1) integrator_high++;
+      if (adj_pending && integrator_model == -INTEGRATOR_LIMIT) integrator_low++;
       while (directed_expected.size() > 0 && directed_expected[0].cycle <= cycle) void'(directed_expected.pop_front());
       while (free_expected.size() > 0 && free_expected[0].cycle <= cycle) void'(free_expected.pop_front());
 
@@ -378,12 +393,72 @@ module tb_error_detector;
     interp_flag = 1'b1;
   endtask
 
+  // Full-scale errors at TIMING_KI 15 take the integrator to one limit, and at 4 back across to the
+  // other. adj must leave its clamp as soon as the integrator does.
+  task automatic integrator_limits();
+    timing_kp = 4'd13;
+    for (int pass = 0; pass < 2; pass++) begin
+      timing_ki = 4'd15;
+      free_extremes(40, pass == 0);
+      timing_ki = 4'd4;
+      free_extremes(60, pass != 0);
+    end
+  endtask
+
+  // Decision-directed errors of chosen values, each integrated with its own TIMING_KI. Decision k
+  // carries the off-axis value and its error is formed when decision k+1 arrives, so the decisions
+  // run +1, +1, -1, -1 to keep d[k-1] - d[k+1] away from 0.
+  task automatic directed_errors(input int values[], input int shifts[]);
+    int count;
+    count = values.size();
+    locked = 1'b1;
+    interp_valid = 1'b0;
+    for (int k = 0; k <= count + 1; k++) begin
+      int off;
+      int slope;
+      off = 0;
+      if (k >= 1 && k <= count) begin
+        slope = ((k - 1) % 4 < 2 ? 1 : -1) - ((k + 1) % 4 < 2 ? 1 : -1);
+        off = values[k - 1] / (2 * slope * DD_SIGN);
+      end
+      if (k >= 2) timing_ki = 4'(shifts[k - 2]);
+      xd_valid = 1'b1;
+      xd_ontime = 1'b1;
+      xd_count = 8'(2 * k);
+      xd_i = 12'sd0;
+      xd_q = 12'(off);
+      @(negedge clk);
+      xd_valid = 1'b0;
+      @(negedge clk);
+      dec_valid = 1'b1;
+      dec_bit = k % 4 < 2;
+      dec_parity = 1'b0;
+      dec_mine = 1'b1;
+      dec_count = 8'(2 * k);
+      dec_err = 12'sd0;
+      @(negedge clk);
+      dec_valid = 1'b0;
+      repeat (3) @(negedge clk);
+    end
+  endtask
+
+  // The integrator is set on each limit at TIMING_KI 15, then brought within 16 LSB of it in steps
+  // of 4 at TIMING_KI 0. With TIMING_KP at 0 the last step puts the total within one LSB of a step
+  // of adj, so a limit that is compared a few LSB off moves adj by one.
+  task automatic limit_edges();
+    timing_kp = 4'd0;
+    directed_errors('{-400, -400, 20, -12, -4, 400, 400, -20, 12, 4},
+                    '{15, 15, 0, 0, 0, 15, 15, 0, 0, 0});
+  endtask
+
   initial begin
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
     restart();
     free_extremes(60, 1'b1);
     free_extremes(120, 1'b0);
+    integrator_limits();
+    limit_edges();
 
     run(4000, 6, 0, 5);
     run(4000, 15, 15, 5);
@@ -393,9 +468,9 @@ module tb_error_detector;
     run(3000, 12, 2, 10);
 
     repeat (8) @(negedge clk);
-    $display("error_detector: %0d phase, %0d gain, %0d agree, %0d decision-free (%0d at a limit) checked; %0d misses, %0d directed and %0d free errors filtered, %0d cycles at the adj limit, %0d errors",
-             phase_checked, gain_checked, agree_checked, free_checked, free_limited, misses_seen, directed_used, free_used, adj_limited, errors);
-    if (errors != 0 || phase_checked < 1000 || free_checked < 1000 || free_limited < 100 || misses_seen < 100 || directed_used < 500 || free_used < 500 || adj_limited == 0) begin
+    $display("error_detector: %0d phase, %0d gain, %0d agree, %0d decision-free (%0d at a limit) checked; %0d misses, %0d directed and %0d free errors filtered, %0d cycles at the adj limit, %0d and %0d updates at the integrator limits, %0d errors",
+             phase_checked, gain_checked, agree_checked, free_checked, free_limited, misses_seen, directed_used, free_used, adj_limited, integrator_high, integrator_low, errors);
+    if (errors != 0 || phase_checked < 1000 || free_checked < 1000 || free_limited < 100 || misses_seen < 100 || directed_used < 500 || free_used < 500 || adj_limited == 0 || integrator_high == 0 || integrator_low == 0) begin
       $fatal(1, "error_detector test failed");
     end
     $display("PASS");
