module gain_tracker
  import demod_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] in_i,
  input  logic signed [SAMPLE_WIDTH-1:0] in_q,
  input  logic                           in_ontime,
  input  logic [COUNT_WIDTH-1:0]         in_count,
  input  logic [STAMP_WIDTH-1:0]         in_stamp,

  input  logic                           gain_valid,
  input  logic signed [23:0]             gain_error,
  input  logic [3:0]                     gain_shift,

  output logic                           out_valid,
  output logic signed [SAMPLE_WIDTH-1:0] out_i,
  output logic signed [SAMPLE_WIDTH-1:0] out_q,
  output logic                           out_ontime,
  output logic [COUNT_WIDTH-1:0]         out_count,
  output logic [STAMP_WIDTH-1:0]         out_stamp,
  output logic [WEIGHT_WIDTH-1:0]        weight
);

  localparam int ACCUMULATOR_WIDTH = 24;
  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + 6;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + WEIGHT_WIDTH + 2;

  // weight accumulator

  logic [ACCUMULATOR_WIDTH-1:0]        accumulator;
  logic signed [ACCUMULATOR_WIDTH+1:0] accumulator_sum;
  logic [ACCUMULATOR_WIDTH-1:0]        accumulator_next;
  logic [WEIGHT_WIDTH-1:0]             weight_next;

  assign accumulator_sum = $signed({2'b00, accumulator}) + (ACCUMULATOR_WIDTH + 2)'(gain_error >>> gain_shift);

  always_comb begin
    if (accumulator_sum < 0) begin
      accumulator_next = '0;
    end else if (accumulator_sum[ACCUMULATOR_WIDTH]) begin
      accumulator_next = '1;
    end else begin
      accumulator_next = accumulator_sum[ACCUMULATOR_WIDTH-1:0];
    end
  end

  assign weight_next = accumulator_next[ACCUMULATOR_WIDTH-1] ? '1 : accumulator_next[ACCUMULATOR_WIDTH-2:11];

  // the weight is registered beside the accumulator so that the combining
  // loop ends in this cycle and the multiply starts from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= ACCUMULATOR_WIDTH'(1 << 21);
      weight <= WEIGHT_WIDTH'(1 << 10);
    end else if (gain_valid) begin
      accumulator <= accumulator_next;
      weight <= weight_next;
    end
  end

  // stage 1: partial products, weight split at bit 6

  logic signed [6:0] weight_high;
  logic signed [6:0] weight_low;

  assign weight_high = $signed({1'b0, weight[WEIGHT_WIDTH-1:6]});
  assign weight_low = $signed({1'b0, weight[5:0]});

  logic                            product_valid;
  logic signed [PARTIAL_WIDTH-1:0] i_high;
  logic signed [PARTIAL_WIDTH-1:0] i_low;
  logic signed [PARTIAL_WIDTH-1:0] q_high;
  logic signed [PARTIAL_WIDTH-1:0] q_low;
  logic                            product_ontime;
  logic [COUNT_WIDTH-1:0]          product_count;
  logic [STAMP_WIDTH-1:0]          product_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      i_high <= '0;
      i_low <= '0;
      q_high <= '0;
      q_low <= '0;
      product_ontime <= 1'b0;
      product_count <= '0;
      product_stamp <= '0;
    end else begin
      product_valid <= in_valid;
      if (in_valid) begin
        i_high <= in_i * weight_high;
        i_low <= in_i * weight_low;
        q_high <= in_q * weight_high;
        q_low <= in_q * weight_low;
        product_ontime <= in_ontime;
        product_count <= in_count;
        product_stamp <= in_stamp;
      end
    end
  end

  // stage 2: sums, rounding and saturation

  localparam logic signed [SUM_WIDTH-1:0] HALF = 1024;

  logic signed [SUM_WIDTH-1:0]    sum_i;
  logic signed [SUM_WIDTH-1:0]    sum_q;
  logic signed [SUM_WIDTH-12:0]   scaled_i;
  logic signed [SUM_WIDTH-12:0]   scaled_q;
  logic signed [SAMPLE_WIDTH-1:0] weighted_i;
  logic signed [SAMPLE_WIDTH-1:0] weighted_q;

  assign sum_i = (SUM_WIDTH'(i_high) <<< 6) + SUM_WIDTH'(i_low) + HALF;
  assign sum_q = (SUM_WIDTH'(q_high) <<< 6) + SUM_WIDTH'(q_low) + HALF;
  assign scaled_i = (SUM_WIDTH - 11)'(sum_i >>> 11);
  assign scaled_q = (SUM_WIDTH - 11)'(sum_q >>> 11);

  always_comb begin
    if (scaled_i > 2047) begin
      weighted_i = 12'sd2047;
    end else if (scaled_i < -2048) begin
      weighted_i = -12'sd2048;
    end else begin
      weighted_i = scaled_i[SAMPLE_WIDTH-1:0];
    end
    if (scaled_q > 2047) begin
      weighted_q = 12'sd2047;
    end else if (scaled_q < -2048) begin
      weighted_q = -12'sd2048;
    end else begin
      weighted_q = scaled_q[SAMPLE_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_ontime <= 1'b0;
      out_count <= '0;
      out_stamp <= '0;
    end else begin
      out_valid <= product_valid;
      if (product_valid) begin
        out_i <= weighted_i;
        out_q <= weighted_q;
        out_ontime <= product_ontime;
        out_count <= product_count;
        out_stamp <= product_stamp;
      end
    end
  end

endmodule
