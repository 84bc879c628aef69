module trellis_acs
  import demod_pkg::*;
  import demod_tables_pkg::*;
#(
  parameter int METRIC_WIDTH = 18
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   branch_valid,
  input  logic [2*STATES-1:0][METRIC_WIDTH-1:0]  branch_metric,
  input  logic signed [SAMPLE_WIDTH-1:0]         branch_ontime,
  input  logic                                   branch_parity,
  input  logic [TAG_WIDTH-1:0]                   branch_tag,
  output logic                                   state_valid,
  output logic [STATES-1:0][METRIC_WIDTH-1:0]    state_metric,
  output logic [STATES-1:0][SAMPLE_WIDTH-1:0]    state_error,
  output logic [STATES-1:0]                      state_decision,
  output logic                                   state_parity,
  output logic [TAG_WIDTH-1:0]                   state_tag
);

  localparam int ERROR_WIDTH = SAMPLE_WIDTH + 2;
  localparam int ERROR_MAX = (1 << (SAMPLE_WIDTH - 1)) - 1;

  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic signed [ERROR_WIDTH-1:0] value);
    if (value > ERROR_WIDTH'(ERROR_MAX)) return SAMPLE_WIDTH'(ERROR_MAX);
    if (value < -ERROR_WIDTH'(ERROR_MAX + 1)) return SAMPLE_WIDTH'(-(ERROR_MAX + 1));
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  logic [STATES-1:0][METRIC_WIDTH-1:0] metric_next;
  logic [STATES-1:0][SAMPLE_WIDTH-1:0] error_next;
  logic [STATES-1:0] decision;

  for (genvar state = 0; state < STATES; state++) begin : g_state
    localparam int LOWER = (2 * state) % STATES;
    localparam int UPPER = (2 * state + 1) % STATES;
    localparam int REFERENCE_LOWER = trellis_ref0(2 * state);
    localparam int REFERENCE_UPPER = trellis_ref0(2 * state + 1);
    logic [METRIC_WIDTH-1:0] candidate_lower;
    logic [METRIC_WIDTH-1:0] candidate_upper;
    logic [METRIC_WIDTH-1:0] difference;
    logic signed [ERROR_WIDTH-1:0] error_lower;
    logic signed [ERROR_WIDTH-1:0] error_upper;

    // add, compare, select
    assign candidate_lower = state_metric[LOWER] + branch_metric[2 * state];
    assign candidate_upper = state_metric[UPPER] + branch_metric[2 * state + 1];

    // one four-input sum, so the compare does not wait for both candidates
    assign difference = state_metric[LOWER] + branch_metric[2 * state] - state_metric[UPPER] - branch_metric[2 * state + 1];
    assign decision[state] = difference[METRIC_WIDTH-1];

    assign metric_next[state] = decision[state] ? candidate_upper : candidate_lower;

    // error of each candidate, formed beside the compare
    assign error_lower = ERROR_WIDTH'(REFERENCE_LOWER) - ERROR_WIDTH'(branch_ontime);
    assign error_upper = ERROR_WIDTH'(REFERENCE_UPPER) - ERROR_WIDTH'(branch_ontime);
    assign error_next[state] = decision[state] ? saturate(error_upper) : saturate(error_lower);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
      state_metric <= '0;
      state_error <= '0;
      state_decision <= '0;
      state_parity <= 1'b0;
      state_tag <= '0;
    end else begin
      state_valid <= branch_valid;
      if (branch_valid) begin
        state_metric <= metric_next;
        state_error <= error_next;
        state_decision <= decision;
        state_parity <= branch_parity;
        state_tag <= branch_tag;
      end
    end
  end

endmodule
