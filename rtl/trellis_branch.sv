module trellis_branch
  import demod_pkg::*;
  import demod_tables_pkg::*;
#(
  parameter int METRIC_WIDTH = 18
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   sample_valid,
  input  logic                                   sample_ontime,
  input  logic signed [SAMPLE_WIDTH-1:0]         sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0]         sample_q,
  input  logic [TAG_WIDTH-1:0]                   sample_tag,
  output logic                                   branch_valid,
  output logic [2*STATES-1:0][METRIC_WIDTH-1:0]  branch_metric,
  output logic signed [SAMPLE_WIDTH-1:0]         branch_ontime,
  output logic                                   branch_parity,
  output logic [TAG_WIDTH-1:0]                   branch_tag
);

  localparam int PATTERNS = 2 * STATES;
  localparam int SHIFT = 9;

  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  // widest sum of both terms over every pattern, for samples down to -2048
  function automatic int term_width();
    longint largest;
    longint bound;
    largest = 1;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      bound = longint'(magnitude(trellis_ref0(pattern))) + longint'(magnitude(trellis_ref1(pattern)));
      bound = bound * (longint'(1) << (SAMPLE_WIDTH - 1)) + longint'(magnitude(trellis_energy(pattern)));
      if (bound > largest) largest = bound;
    end
    return $clog2(largest + 1) + 1;
  endfunction

  // first pattern whose table entry has the same magnitude
  function automatic int ontime_source(input int pattern);
    for (int other = 0; other < pattern; other++) begin
      if (magnitude(trellis_ref0(other)) == magnitude(trellis_ref0(pattern))) return other;
    end
    return pattern;
  endfunction

  function automatic int mid_source(input int pattern);
    for (int other = 0; other < pattern; other++) begin
      if (magnitude(trellis_ref1(other)) == magnitude(trellis_ref1(pattern))) return other;
    end
    return pattern;
  endfunction

  localparam int TERM_WIDTH = term_width();

  // symbol assembly
  logic parity;
  logic ontime_held;
  logic signed [SAMPLE_WIDTH-1:0] ontime_value;
  logic [TAG_WIDTH-1:0] ontime_tag;
  logic take_ontime;
  logic take_mid;
  logic signed [SAMPLE_WIDTH-1:0] on_axis;

  assign take_ontime = sample_valid && sample_ontime;
  assign take_mid = sample_valid && !sample_ontime && ontime_held;
  assign on_axis = parity ? sample_q : sample_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      ontime_held <= 1'b0;
      ontime_value <= '0;
      ontime_tag <= '0;
    end else if (take_ontime) begin
      ontime_held <= 1'b1;
      ontime_value <= on_axis;
      ontime_tag <= sample_tag;
    end else if (take_mid) begin
      ontime_held <= 1'b0;
      parity <= !parity;
    end
  end

  // products by table magnitude, one per distinct value
  logic [PATTERNS-1:0][TERM_WIDTH-1:0] ontime_product;
  logic [PATTERNS-1:0][TERM_WIDTH-1:0] mid_product;

  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_product
    localparam int ONTIME_SOURCE = ontime_source(pattern);
    localparam int MID_SOURCE = mid_source(pattern);
    localparam int ONTIME_FACTOR = magnitude(trellis_ref0(pattern));
    localparam int MID_FACTOR = magnitude(trellis_ref1(pattern));

    if (ONTIME_SOURCE == pattern) begin : g_ontime
      assign ontime_product[pattern] = TERM_WIDTH'(on_axis * ONTIME_FACTOR);
    end else begin : g_ontime_shared
      assign ontime_product[pattern] = ontime_product[ONTIME_SOURCE];
    end

    if (MID_SOURCE == pattern) begin : g_mid
      assign mid_product[pattern] = TERM_WIDTH'(on_axis * MID_FACTOR);
    end else begin : g_mid_shared
      assign mid_product[pattern] = mid_product[MID_SOURCE];
    end
  end

  // on-time terms, formed while the mid interpolant is awaited
  logic [PATTERNS-1:0][TERM_WIDTH-1:0] ontime_term;

  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_ontime_term
    localparam int REFERENCE = trellis_ref0(pattern);
    localparam logic [TERM_WIDTH-1:0] ENERGY = TERM_WIDTH'(trellis_energy(pattern));
    logic [TERM_WIDTH-1:0] term;

    if (REFERENCE < 0) begin : g_negative
      assign term = (-ENERGY) - ontime_product[pattern];
    end else begin : g_positive
      assign term = ontime_product[pattern] - ENERGY;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ontime_term[pattern] <= '0;
      end else if (take_ontime) begin
        ontime_term[pattern] <= term;
      end
    end
  end

  // branch metrics at the mid interpolant
  logic [PATTERNS-1:0][METRIC_WIDTH-1:0] metric;

  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_metric
    localparam int REFERENCE = trellis_ref1(pattern);
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [TERM_WIDTH-1:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [TERM_WIDTH-SHIFT-1:0] scaled;

    if (REFERENCE < 0) begin : g_negative
      assign total = ontime_term[pattern] - mid_product[pattern];
    end else begin : g_positive
      assign total = ontime_term[pattern] + mid_product[pattern];
    end

    assign scaled = total[TERM_WIDTH-1:SHIFT];
    assign metric[pattern] = METRIC_WIDTH'(scaled);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      branch_metric <= '0;
      branch_ontime <= '0;
      branch_parity <= 1'b0;
      branch_tag <= '0;
    end else begin
      branch_valid <= take_mid;
      if (take_mid) begin
        branch_metric <= metric;
        branch_ontime <= ontime_value;
        branch_parity <= parity;
        branch_tag <= ontime_tag;
      end
    end
  end

endmodule
