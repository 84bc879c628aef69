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
  input  logic                           fading,
  input  logic                           load,
  input  logic [WEIGHT_WIDTH-1:0]        load_weight,

  output logic                           out_valid,
  output logic signed [SAMPLE_WIDTH-1:0] out_i,
  output logic signed [SAMPLE_WIDTH-1:0] out_q,
  output logic                           out_ontime,
  output logic [COUNT_WIDTH-1:0]         out_count,
  output logic [STAMP_WIDTH-1:0]         out_stamp,
  output logic [WEIGHT_WIDTH-1:0]        weight
);

  localparam int ACCUMULATOR_WIDTH = 24;
  localparam int DECAY_SHIFT = 6;
  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + 6;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + WEIGHT_WIDTH + 2;

  // weight accumulator

  logic [ACCUMULATOR_WIDTH-1:0]        accumulator;
  logic signed [ACCUMULATOR_WIDTH+1:0] accumulator_step;
  logic signed [ACCUMULATOR_WIDTH+1:0] accumulator_sum;
  logic [ACCUMULATOR_WIDTH-1:0]        accumulator_next;
  logic [WEIGHT_WIDTH-1:0]             weight_next;

  // A polarization left out of the sum after its lock fell gets its error from a sum without
  // it, so its weight decays towards zero instead, by 1/64 at each decision.
  assign accumulator_step = fading ? -$signed({2'b00, accumulator >> DECAY_SHIFT})
                                   : (ACCUMULATOR_WIDTH + 2)'(gain_error >>> gain_shift);
  assign accumulator_sum = $signed({2'b00, accumulator}) + accumulator_step;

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
    end else if (load) begin
      accumulator <= {1'b0, load_weight, 11'b0};
      weight <= load_weight;
    end else if (gain_valid) begin
      accumulator <= accumulator_next;
      weight <= weight_next;
    end
  end

  // stages 1 and 2: partial products on one multiplier, I in the cycle that
  // the interpolant is taken and Q in the next, with the weight of the first
  // cycle, the weight split at bit 6

  logic                            second_pass;
  logic signed [SAMPLE_WIDTH-1:0]  held_q;
  logic [WEIGHT_WIDTH-1:0]         held_weight;
  logic signed [SAMPLE_WIDTH-1:0]  multiplicand;
  logic [WEIGHT_WIDTH-1:0]         multiplier;
  logic signed [6:0]               weight_high;
  logic signed [6:0]               weight_low;

  assign multiplicand = second_pass ? held_q : in_i;
  assign multiplier = second_pass ? held_weight : weight;
  assign weight_high = $signed({1'b0, multiplier[WEIGHT_WIDTH-1:6]});
  assign weight_low = $signed({1'b0, multiplier[5:0]});

  logic                            product_valid;
  logic signed [PARTIAL_WIDTH-1:0] partial_high;
  logic signed [PARTIAL_WIDTH-1:0] partial_low;
  logic                            product_ontime;
  logic [COUNT_WIDTH-1:0]          product_count;
  logic [STAMP_WIDTH-1:0]          product_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pass <= 1'b0;
      product_valid <= 1'b0;
      held_q <= '0;
      held_weight <= '0;
      partial_high <= '0;
      partial_low <= '0;
      product_ontime <= 1'b0;
      product_count <= '0;
      product_stamp <= '0;
    end else begin
      second_pass <= in_valid;
      product_valid <= second_pass;
      if (in_valid || second_pass) begin
        partial_high <= multiplicand * weight_high;
        partial_low <= multiplicand * weight_low;
      end
      if (in_valid) begin
        held_q <= in_q;
        held_weight <= weight;
        product_ontime <= in_ontime;
        product_count <= in_count;
        product_stamp <= in_stamp;
      end
    end
  end

  spacing : assert property (@(posedge clk) disable iff (!rst_n) in_valid |=> !in_valid);

  // stages 2 and 3: sums, rounding and saturation, I held for a cycle

  localparam logic signed [SUM_WIDTH-1:0] HALF = 1024;

  logic signed [SUM_WIDTH-1:0]    sum;
  logic signed [SUM_WIDTH-12:0]   scaled;
  logic signed [SAMPLE_WIDTH-1:0] weighted;
  logic signed [SAMPLE_WIDTH-1:0] weighted_i;

  assign sum = (SUM_WIDTH'(partial_high) <<< 6) + SUM_WIDTH'(partial_low) + HALF;
  assign scaled = (SUM_WIDTH - 11)'(sum >>> 11);

  always_comb begin
    if (scaled > 2047) begin
      weighted = 12'sd2047;
    end else if (scaled < -2048) begin
      weighted = -12'sd2048;
    end else begin
      weighted = scaled[SAMPLE_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_i <= '0;
    end else if (second_pass) begin
      weighted_i <= weighted;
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
        out_q <= weighted;
        out_ontime <= product_ontime;
        out_count <= product_count;
        out_stamp <= product_stamp;
      end
    end
  end

endmodule
