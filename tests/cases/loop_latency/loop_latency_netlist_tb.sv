`timescale 1ns / 1ps
module loop_latency_netlist_tb;

  parameter int LIMIT = 12;
  parameter int RUN_CYCLES = 40000;
  parameter int SETTLE_CYCLES = 4000;
  localparam int CADENCE = 4;
  localparam real CORE_HALF_NS = 4.255;
  localparam real LHCP_HALF_NS = 12.5 / 1.0005;
  localparam real RHCP_HALF_NS = 12.5;
  localparam real SYMBOL_NS = 50.0;
  localparam real DATA_DELAY_NS = 6.0;
  localparam real QUARTER_TURN = 1.570796327;
  localparam int AMPLITUDE = 300;
  localparam int SYMBOLS = 8192;

  logic [9:0] lhcp_data = '0;
  logic       lhcp_clk = 1'b0;
  logic [9:0] rhcp_data = '0;
  logic       rhcp_clk = 1'b0;
  logic       spi_sclk = 1'b0;
  logic       spi_csn = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic       out_clk;
  logic       out_data;
  logic [2:0] out_lock;
  logic       out_irq;
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] scan_out;

  akikiki dut (.*);

  always #(CORE_HALF_NS) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(LHCP_HALF_NS) lhcp_clk = !lhcp_clk;
  end

  initial begin
    #11.7;
    forever #(RHCP_HALF_NS) rhcp_clk = !rhcp_clk;
  end

  // one MSK waveform at 20 Msym/s, sampled by each polarization on its own clock
  logic symbol_bits [SYMBOLS];
  real symbol_phase [SYMBOLS];

  initial begin
    symbol_phase[0] = 0.0;
    for (int k = 0; k < SYMBOLS; k++) begin
      symbol_bits[k] = 1'($urandom);
      if (k > 0) begin
        symbol_phase[k] = symbol_phase[k-1] + (symbol_bits[k-1] ? QUARTER_TURN : -QUARTER_TURN);
      end
    end
  end

  function automatic real phase_at(real time_ns);
    int k;
    real fraction;
    k = $rtoi(time_ns / SYMBOL_NS);
    fraction = time_ns / SYMBOL_NS - k;
    k = k % SYMBOLS;
    return symbol_phase[k] + fraction * (symbol_bits[k] ? QUARTER_TURN : -QUARTER_TURN);
  endfunction

  function automatic logic [9:0] component(real value);
    return 10'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  // I goes out after each falling edge for the next rising edge, Q after that edge
  task automatic drive(ref logic clock, ref logic [9:0] data, input real half_ns);
    real phase;
    forever begin
      @(negedge clock);
      #(DATA_DELAY_NS);
      phase = phase_at($realtime + half_ns - DATA_DELAY_NS);
      data = component(AMPLITUDE * $cos(phase));
      @(posedge clock);
      #(DATA_DELAY_NS);
      data = component(AMPLITUDE * $sin(phase));
    end
  endtask

  initial drive(lhcp_clk, lhcp_data, LHCP_HALF_NS);
  initial drive(rhcp_clk, rhcp_data, RHCP_HALF_NS);

  // registers of the routed netlists, by their flat names
  // the detector's usable is no net of its own, so it is taken at the D pin of
  // the phase_valid register, which loads it unchanged

  wire entry_valid = dut.\u_core/u_trellis .\input_valid$_DFF_PN0_ .Q;
  wire entry_ontime = dut.\u_core/u_trellis .\input_ontime$_DFF_PN0_ .Q;
  wire [17:0] entry_tag = {
    dut.\u_core/u_trellis .\input_tag[17]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[16]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[15]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[14]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[13]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[12]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[11]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[10]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[9]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[8]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[7]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[6]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[5]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[4]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[3]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[2]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[1]$_DFF_PN0_ .Q,
    dut.\u_core/u_trellis .\input_tag[0]$_DFF_PN0_ .Q
  };

  wire lhcp_usable = dut.\u_core/u_lhcp/u_errdet/phase_valid$_DFF_PP0_ .D;
  wire lhcp_phase_valid = dut.\u_core/u_lhcp/u_errdet/phase_valid$_DFF_PP0_ .Q;
  wire lhcp_gain_valid = dut.\u_core/u_lhcp/u_errdet/gain_valid$_DFF_PP0_ .Q;
  wire [7:0] lhcp_count = {
    dut.\u_core/u_lhcp/u_errdet/arrival_count[7]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_lhcp/u_errdet/arrival_count[6]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_lhcp/u_errdet/arrival_count[5]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_lhcp/u_errdet/arrival_count[4]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_lhcp/u_errdet/arrival_count[3]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_lhcp/u_errdet/arrival_count[2]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_lhcp/u_errdet/arrival_count[1]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_lhcp/u_errdet/arrival_count[0]$_DFFE_PP0P_ .Q
  };

  wire rhcp_usable = dut.\u_core/u_rhcp/u_errdet/phase_valid$_DFF_PP0_ .D;
  wire rhcp_phase_valid = dut.\u_core/u_rhcp/u_errdet/phase_valid$_DFF_PP0_ .Q;
  wire rhcp_gain_valid = dut.\u_core/u_rhcp/u_errdet/gain_valid$_DFF_PP0_ .Q;
  wire [7:0] rhcp_count = {
    dut.\u_core/u_rhcp/u_errdet/arrival_count[7]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_rhcp/u_errdet/arrival_count[6]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_rhcp/u_errdet/arrival_count[5]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_rhcp/u_errdet/arrival_count[4]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_rhcp/u_errdet/arrival_count[3]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_rhcp/u_errdet/arrival_count[2]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_rhcp/u_errdet/arrival_count[1]$_DFFE_PP0P_ .Q,
    dut.\u_core/u_rhcp/u_errdet/arrival_count[0]$_DFFE_PP0P_ .Q
  };

  // latency bookkeeping
  int cycle = 0;
  int lhcp_entry [256];
  int rhcp_entry [256];
  int lhcp_gap [256];
  int rhcp_gap [256];
  int ontime_cycle = -1;
  logic [17:0] ontime_tag;
  int gaps [32];
  int lhcp_phase_start [$];
  int lhcp_weight_start [$];
  int rhcp_phase_start [$];
  int rhcp_weight_start [$];
  int worst [4] = '{0, 0, 0, 0};
  int best [4] = '{1000, 1000, 1000, 1000};
  int measured [4] = '{0, 0, 0, 0};
  int histogram [4][32];
  int skipped [4] = '{0, 0, 0, 0};
  int skipped_worst [4] = '{0, 0, 0, 0};
  int unknown = 0;
  string names [4] = '{"LHCP phase  ", "LHCP weight ", "RHCP phase  ", "RHCP weight "};

  // symbols whose mid interpolant did not follow at the stream cadence wait on
  // the combiner, not on the loop, and are counted apart
  task automatic record(int which, int start, int gap);
    int latency;
    latency = cycle + 1 - start;
    if (cycle < SETTLE_CYCLES) return;
    if (gap < 0 || gap > CADENCE) begin
      skipped[which]++;
      if (latency > skipped_worst[which]) skipped_worst[which] = latency;
      return;
    end
    measured[which]++;
    if (latency > worst[which]) worst[which] = latency;
    if (latency < best[which]) best[which] = latency;
    if (latency >= 0 && latency < 32) histogram[which][latency]++;
  endtask

  // an unknown on a probe after reset would hide events, so it is counted and fails the run
  always @(posedge core_clk) begin
    if (rst_n && $isunknown({entry_valid, entry_ontime, entry_tag, lhcp_usable, lhcp_phase_valid,
                             lhcp_gain_valid, lhcp_count, rhcp_usable, rhcp_phase_valid,
                             rhcp_gain_valid, rhcp_count})) begin
      unknown++;
    end
  end

  // the register update shows one cycle after its enable is sampled
  always @(posedge core_clk) begin
    automatic int count;
    cycle <= cycle + 1;
    if (entry_valid && entry_ontime) begin
      ontime_cycle = cycle;
      ontime_tag = entry_tag;
      if (ontime_tag[17]) begin
        lhcp_entry[ontime_tag[16:9]] = cycle;
        lhcp_gap[ontime_tag[16:9]] = -1;
      end
      if (ontime_tag[8]) begin
        rhcp_entry[ontime_tag[7:0]] = cycle;
        rhcp_gap[ontime_tag[7:0]] = -1;
      end
    end else if (entry_valid && ontime_cycle >= 0) begin
      if (ontime_tag[17]) lhcp_gap[ontime_tag[16:9]] = cycle - ontime_cycle;
      if (ontime_tag[8]) rhcp_gap[ontime_tag[7:0]] = cycle - ontime_cycle;
      if (cycle >= SETTLE_CYCLES && cycle - ontime_cycle < 32) gaps[cycle - ontime_cycle]++;
      ontime_cycle = -1;
    end
    if (lhcp_usable) begin
      lhcp_phase_start.push_back(lhcp_count);
      lhcp_weight_start.push_back(lhcp_count);
    end
    if (rhcp_usable) begin
      rhcp_phase_start.push_back(rhcp_count);
      rhcp_weight_start.push_back(rhcp_count);
    end
    if (lhcp_phase_valid && lhcp_phase_start.size() > 0) begin
      count = lhcp_phase_start.pop_front();
      record(0, lhcp_entry[count], lhcp_gap[count]);
    end
    if (lhcp_gain_valid && lhcp_weight_start.size() > 0) begin
      count = lhcp_weight_start.pop_front();
      record(1, lhcp_entry[count], lhcp_gap[count]);
    end
    if (rhcp_phase_valid && rhcp_phase_start.size() > 0) begin
      count = rhcp_phase_start.pop_front();
      record(2, rhcp_entry[count], rhcp_gap[count]);
    end
    if (rhcp_gain_valid && rhcp_weight_start.size() > 0) begin
      count = rhcp_weight_start.pop_front();
      record(3, rhcp_entry[count], rhcp_gap[count]);
    end
  end

  initial begin
    int overall;
    logic failed;
    repeat (10) @(posedge core_clk);
    rst_n = 1'b1;
    while (cycle < RUN_CYCLES) @(posedge core_clk);
    overall = 0;
    failed = 1'b0;
    for (int gap = 0; gap < 32; gap++) begin
      if (gaps[gap] > 0) $display("mid interpolant %2d cycles after the on-time one: %0d symbols", gap, gaps[gap]);
    end
    for (int which = 0; which < 4; which++) begin
      $display("%s decisions %6d  cycles min %0d max %0d", names[which], measured[which],
               best[which], worst[which]);
      $display("               not counted, mid later than %0d cycles: %0d decisions, up to %0d cycles",
               CADENCE, skipped[which], skipped_worst[which]);
      for (int latency = 0; latency < 32; latency++) begin
        if (histogram[which][latency] > 0) begin
          $display("               %2d cycles: %0d", latency, histogram[which][latency]);
        end
      end
      if (measured[which] < (RUN_CYCLES - SETTLE_CYCLES) / 36 || skipped[which] * 20 > measured[which]) begin
        $display("too few decisions at the stream cadence reached %s", names[which]);
        failed = 1'b1;
      end
      if (worst[which] > overall) overall = worst[which];
    end
    if (unknown > 0) begin
      $display("unknown value on a probe in %0d cycles after reset", unknown);
      failed = 1'b1;
    end
    $display("LOOP LATENCY %0d cycles, limit %0d", overall, LIMIT);
    if (failed || overall > LIMIT) begin
      $display("LOOP LATENCY FAIL");
    end else begin
      $display("LOOP LATENCY PASS");
    end
    $finish;
  end

endmodule
