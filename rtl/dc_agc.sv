module dc_agc
  import demod_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic signed [PAD_WIDTH-1:0] in_i,
  input  logic signed [PAD_WIDTH-1:0] in_q,
  output logic                        in_ready,
  input  logic [3:0]                  agc_shift,
  output logic                        out_valid,
  output logic signed [AGC_WIDTH-1:0] out_i,
  output logic signed [AGC_WIDTH-1:0] out_q
);

  localparam int DC_WIDTH = 12;
  localparam int ACC_WIDTH = 22;
  localparam int GAIN_WIDTH = 24;
  localparam int MANTISSA_WIDTH = 12;
  localparam int PRODUCT_WIDTH = DC_WIDTH + MANTISSA_WIDTH;
  localparam logic [GAIN_WIDTH-1:0] GAIN_RESET = 24'h100000;
  localparam logic [GAIN_WIDTH-1:0] GAIN_FLOOR = 24'd4096;
  localparam int ENVELOPE_TARGET = 12288;
  localparam int CLIP_SHIFT = 3;

  // pace: the next sample may be taken two cycles after the last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !in_ready;
    end
  end

  // dc removal
  logic signed [ACC_WIDTH-1:0] acc_i;
  logic signed [ACC_WIDTH-1:0] acc_q;
  logic signed [DC_WIDTH-1:0]  dc_i;
  logic signed [DC_WIDTH-1:0]  dc_q;
  logic signed [ACC_WIDTH-1:0] acc_i_next;
  logic signed [ACC_WIDTH-1:0] acc_q_next;

  always_comb begin
    logic signed [DC_WIDTH:0] difference_i;
    logic signed [DC_WIDTH:0] difference_q;
    logic signed [ACC_WIDTH:0] sum_i;
    logic signed [ACC_WIDTH:0] sum_q;

    difference_i = (DC_WIDTH+1)'(in_i) - (DC_WIDTH+1)'(acc_i >>> 10);
    difference_q = (DC_WIDTH+1)'(in_q) - (DC_WIDTH+1)'(acc_q >>> 10);
    dc_i = saturate_dc(difference_i);
    dc_q = saturate_dc(difference_q);

    sum_i = (ACC_WIDTH+1)'(acc_i) + (ACC_WIDTH+1)'(dc_i);
    sum_q = (ACC_WIDTH+1)'(acc_q) + (ACC_WIDTH+1)'(dc_q);
    acc_i_next = saturate_acc(sum_i);
    acc_q_next = saturate_acc(sum_q);
  end

  logic                      dc_valid;
  logic [DC_WIDTH-1:0]       magnitude_in_i;
  logic [DC_WIDTH-1:0]       magnitude_in_q;
  logic                      negative_in_i;
  logic                      negative_in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
      dc_valid <= 1'b0;
      magnitude_in_i <= '0;
      magnitude_in_q <= '0;
      negative_in_i <= 1'b0;
      negative_in_q <= 1'b0;
    end else begin
      dc_valid <= in_valid;
      if (in_valid) begin
        acc_i <= acc_i_next;
        acc_q <= acc_q_next;
        magnitude_in_i <= dc_i[DC_WIDTH-1] ? DC_WIDTH'(-dc_i) : DC_WIDTH'(dc_i);
        magnitude_in_q <= dc_q[DC_WIDTH-1] ? DC_WIDTH'(-dc_q) : DC_WIDTH'(dc_q);
        negative_in_i <= dc_i[DC_WIDTH-1];
        negative_in_q <= dc_q[DC_WIDTH-1];
      end
    end
  end

  // gain multiply on magnitudes
  // A negative product rounds towards minus infinity, which is a ceiling on its magnitude,
  // so 15 is added to a negative magnitude before the shift. The result is then exact.
  logic [GAIN_WIDTH-1:0]     gain;
  logic [MANTISSA_WIDTH-1:0] mantissa;
  logic [PRODUCT_WIDTH-5:0]  scaled_i;
  logic [PRODUCT_WIDTH-5:0]  scaled_q;

  assign mantissa = gain[GAIN_WIDTH-1:GAIN_WIDTH-MANTISSA_WIDTH];
  assign scaled_i = (PRODUCT_WIDTH-4)'((magnitude_in_i * mantissa + (negative_in_i ? PRODUCT_WIDTH'(15) : '0)) >> 4);
  assign scaled_q = (PRODUCT_WIDTH-4)'((magnitude_in_q * mantissa + (negative_in_q ? PRODUCT_WIDTH'(15) : '0)) >> 4);

  logic                 scaled_valid;
  logic [AGC_WIDTH-1:0] magnitude_out_i;
  logic [AGC_WIDTH-1:0] magnitude_out_q;
  logic                 negative_out_i;
  logic                 negative_out_q;
  logic                 limited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      magnitude_out_i <= '0;
      magnitude_out_q <= '0;
      negative_out_i <= 1'b0;
      negative_out_q <= 1'b0;
      limited <= 1'b0;
    end else begin
      scaled_valid <= dc_valid;
      if (dc_valid) begin
        magnitude_out_i <= limit_magnitude(scaled_i, negative_in_i);
        magnitude_out_q <= limit_magnitude(scaled_q, negative_in_q);
        negative_out_i <= negative_in_i;
        negative_out_q <= negative_in_q;
        limited <= scaled_i[PRODUCT_WIDTH-5:AGC_WIDTH-1] != '0 || scaled_q[PRODUCT_WIDTH-5:AGC_WIDTH-1] != '0;
      end
    end
  end

  // gain update and output sign
  // Two limited outputs in a row cut the gain by 8 in one step, because the envelope error of a
  // clipped output is too small to bring the gain down from its top within microseconds. A single
  // limited output, as from an impulse, does not cut it. Only a mantissa of 256 or more can clip,
  // so the cut never reaches the floor.
  logic                         limited_before;
  logic                         gain_cut;
  logic signed [AGC_WIDTH+1:0]  envelope_error;
  logic signed [AGC_WIDTH+1:0]  gain_step;
  logic signed [GAIN_WIDTH+1:0] gain_sum;
  logic [GAIN_WIDTH-1:0]        gain_next;

  assign gain_cut = limited && limited_before;

  always_comb begin
    envelope_error = (AGC_WIDTH+2)'(ENVELOPE_TARGET)
                   - (AGC_WIDTH+2)'(magnitude_out_i)
                   - (AGC_WIDTH+2)'(magnitude_out_q);
    gain_step = envelope_error >>> agc_shift;
    gain_sum = (GAIN_WIDTH+2)'(gain) + (GAIN_WIDTH+2)'(gain_step);
    if (gain_cut) begin
      gain_next = gain >> CLIP_SHIFT;
    end else if (gain_sum < $signed((GAIN_WIDTH+2)'(GAIN_FLOOR))) begin
      gain_next = GAIN_FLOOR;
    end else if (gain_sum[GAIN_WIDTH]) begin
      gain_next = '1;
    end else begin
      gain_next = gain_sum[GAIN_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= GAIN_RESET;
      limited_before <= 1'b0;
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= scaled_valid;
      if (scaled_valid) begin
        gain <= gain_next;
        limited_before <= limited && !gain_cut;
        out_i <= negative_out_i ? -$signed(magnitude_out_i) : $signed(magnitude_out_i);
        out_q <= negative_out_q ? -$signed(magnitude_out_q) : $signed(magnitude_out_q);
      end
    end
  end

  function automatic logic signed [DC_WIDTH-1:0] saturate_dc(input logic signed [DC_WIDTH:0] value);
    if (value > (DC_WIDTH+1)'(2 ** (DC_WIDTH - 1) - 1)) begin
      return DC_WIDTH'(2 ** (DC_WIDTH - 1) - 1);
    end else if (value < -(DC_WIDTH+1)'(2 ** (DC_WIDTH - 1))) begin
      return DC_WIDTH'(-(2 ** (DC_WIDTH - 1)));
    end
    return value[DC_WIDTH-1:0];
  endfunction

  function automatic logic signed [ACC_WIDTH-1:0] saturate_acc(input logic signed [ACC_WIDTH:0] value);
    if (value[ACC_WIDTH] != value[ACC_WIDTH-1]) begin
      return {value[ACC_WIDTH], {(ACC_WIDTH-1){!value[ACC_WIDTH]}}};
    end
    return value[ACC_WIDTH-1:0];
  endfunction

  // limit to 32767, or to 32768 for a negative value
  function automatic logic [AGC_WIDTH-1:0] limit_magnitude(input logic [PRODUCT_WIDTH-5:0] scaled,
                                                            input logic negative);
    if (scaled[PRODUCT_WIDTH-5:AGC_WIDTH-1] != '0) begin
      return negative ? AGC_WIDTH'(32768) : AGC_WIDTH'(32767);
    end
    return {1'b0, scaled[AGC_WIDTH-2:0]};
  endfunction

endmodule
