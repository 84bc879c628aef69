module trellis
  import demod_pkg::*;
  import demod_tables_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           scan_en,
  input  logic [1:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                     scan_out,
  input  logic                           in_valid,
  input  logic                           in_ontime,
  input  logic signed [SAMPLE_WIDTH-1:0] in_i,
  input  logic signed [SAMPLE_WIDTH-1:0] in_q,
  input  logic [TAG_WIDTH-1:0]           in_tag,
  output logic                           dec_valid,
  output logic                           dec_bit,
  output logic                           dec_parity,
  output logic signed [SAMPLE_WIDTH-1:0] dec_err,
  output logic [TAG_WIDTH-1:0]           dec_tag,
  output logic                           out_valid,
  output logic                           out_bit
);

  localparam int METRIC_WIDTH = 18;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // input register
  logic input_valid;
  logic input_ontime;
  logic signed [SAMPLE_WIDTH-1:0] input_i;
  logic signed [SAMPLE_WIDTH-1:0] input_q;
  logic [TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_ontime <= 1'b0;
      input_i <= '0;
      input_q <= '0;
      input_tag <= '0;
    end else begin
      input_valid <= in_valid;
      input_ontime <= in_ontime;
      input_i <= in_i;
      input_q <= in_q;
      input_tag <= in_tag;
    end
  end

  // branch metrics
  logic branch_valid;
  logic [2*STATES-1:0][METRIC_WIDTH-1:0] branch_metric;
  logic signed [SAMPLE_WIDTH-1:0] branch_ontime;
  logic branch_parity;
  logic [TAG_WIDTH-1:0] branch_tag;

  trellis_branch #(
    .METRIC_WIDTH (METRIC_WIDTH)
  ) u_branch (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .sample_valid  (input_valid),
    .sample_ontime (input_ontime),
    .sample_i      (input_i),
    .sample_q      (input_q),
    .sample_tag    (input_tag),
    .branch_valid  (branch_valid),
    .branch_metric (branch_metric),
    .branch_ontime (branch_ontime),
    .branch_parity (branch_parity),
    .branch_tag    (branch_tag)
  );

  // path metrics
  logic state_valid;
  logic [STATES-1:0][METRIC_WIDTH-1:0] state_metric;
  logic [STATES-1:0][SAMPLE_WIDTH-1:0] state_error;
  logic [STATES-1:0] state_decision;
  logic state_parity;
  logic [TAG_WIDTH-1:0] state_tag;

  trellis_acs #(
    .METRIC_WIDTH (METRIC_WIDTH)
  ) u_acs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .branch_valid   (branch_valid),
    .branch_metric  (branch_metric),
    .branch_ontime  (branch_ontime),
    .branch_parity  (branch_parity),
    .branch_tag     (branch_tag),
    .state_valid    (state_valid),
    .state_metric   (state_metric),
    .state_error    (state_error),
    .state_decision (state_decision),
    .state_parity   (state_parity),
    .state_tag      (state_tag)
  );

  // best state
  logic [MEMORY-1:0] best_state;
  logic [SAMPLE_WIDTH-1:0] best_error;

  trellis_best #(
    .METRIC_WIDTH (METRIC_WIDTH)
  ) u_best (
    .state_metric (state_metric),
    .state_error  (state_error),
    .best_state   (best_state),
    .best_error   (best_error)
  );

  // survivor memory
  logic data_valid;
  logic data_bit;

  trellis_survivor u_survivor (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .state_valid    (state_valid),
    .state_decision (state_decision),
    .best_state     (best_state),
    .data_valid     (data_valid),
    .data_bit       (data_bit)
  );

  // output register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_bit <= 1'b0;
      dec_parity <= 1'b0;
      dec_err <= '0;
      dec_tag <= '0;
      out_valid <= 1'b0;
      out_bit <= 1'b0;
    end else begin
      dec_valid <= state_valid;
      if (state_valid) begin
        dec_bit <= best_state[EARLY_INDEX];
        dec_parity <= state_parity;
        dec_err <= best_error;
        dec_tag <= state_tag;
      end
      out_valid <= data_valid;
      if (data_valid) begin
        out_bit <= data_bit;
      end
    end
  end

endmodule
