module derotator
  import demod_pkg::*;
  import demod_tables_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] in_i,
  input  logic signed [SAMPLE_WIDTH-1:0] in_q,
  input  logic                           in_ontime,
  input  logic [COUNT_WIDTH-1:0]         in_count,
  input  logic [STAMP_WIDTH-1:0]         in_stamp,

  input  logic                           phase_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] phase_error,
  input  logic [3:0]                     phase_kp,
  input  logic [3:0]                     phase_ki,

  output logic                           out_valid,
  output logic signed [SAMPLE_WIDTH-1:0] out_i,
  output logic signed [SAMPLE_WIDTH-1:0] out_q,
  output logic                           out_ontime,
  output logic [COUNT_WIDTH-1:0]         out_count,
  output logic [STAMP_WIDTH-1:0]         out_stamp,
  output logic signed [PHASE_WIDTH-1:0]  frequency
);

  localparam int MAGNITUDE_WIDTH = SAMPLE_WIDTH - 1;
  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + 6;
  localparam int SUM_WIDTH = 2 * SAMPLE_WIDTH + 2;

  typedef logic [255:0][MAGNITUDE_WIDTH-1:0] rom_t;

  function automatic rom_t sine_rom();
    rom_t table_bits;
    for (int entry = 0; entry < 256; entry++) begin
      table_bits[entry] = MAGNITUDE_WIDTH'(sine_table(entry));
    end
    return table_bits;
  endfunction

  localparam rom_t SINE_ROM = sine_rom();

  // phase nco

  logic [PHASE_WIDTH-1:0]        theta;
  logic signed [PHASE_WIDTH-1:0] kp_term;
  logic signed [PHASE_WIDTH+2:0] ki_term;
  logic signed [PHASE_WIDTH+3:0] frequency_sum;
  logic [PHASE_WIDTH-1:0]        frequency_step;
  logic [PHASE_WIDTH-1:0]        phase_step;

  assign kp_term = PHASE_WIDTH'(phase_error) <<< phase_kp;
  assign ki_term = (PHASE_WIDTH + 3)'(phase_error) <<< phase_ki;
  assign frequency_sum = (PHASE_WIDTH + 4)'(frequency) + (PHASE_WIDTH + 4)'(ki_term);

  // frequency word saturated at the bound
  // the word holds only the bits that the bound leaves, and is sign-extended where it is used
  localparam int FREQUENCY_BOUND_BITS = 16;
  localparam int FREQUENCY_WIDTH = FREQUENCY_BOUND_BITS + 1;

  logic signed [FREQUENCY_WIDTH-1:0] frequency_word;
  logic signed [FREQUENCY_WIDTH-1:0] frequency_next;

  always_comb begin
    if (frequency_sum > (2 ** FREQUENCY_BOUND_BITS) - 1) begin
      frequency_next = FREQUENCY_WIDTH'((2 ** FREQUENCY_BOUND_BITS) - 1);
    end else if (frequency_sum < -(2 ** FREQUENCY_BOUND_BITS)) begin
      frequency_next = FREQUENCY_WIDTH'(-(2 ** FREQUENCY_BOUND_BITS));
    end else begin
      frequency_next = frequency_sum[FREQUENCY_WIDTH-1:0];
    end
  end

  assign frequency = PHASE_WIDTH'(frequency_word);
  assign frequency_step = in_valid ? frequency : '0;
  assign phase_step = phase_valid ? kp_term : '0;

  // the proportional term enters theta in the cycle after the phase error
  // register, because the combining loop counts this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      frequency_word <= '0;
    end else begin
      theta <= theta + frequency_step + phase_step;
      if (phase_valid) begin
        frequency_word <= frequency_next;
      end
    end
  end

  // coefficient lookup
  // one table read a cycle: the cosine when the interpolant is taken, from
  // theta a quarter turn on, and the sine in the next cycle from the held index

  logic                           lookup_valid;
  logic                           second_pass;
  logic [9:0]                     held_index;
  logic [9:0]                     table_index;
  logic [7:0]                     table_offset;
  logic [MAGNITUDE_WIDTH-1:0]     table_magnitude;
  logic signed [SAMPLE_WIDTH-1:0] table_value;

  assign table_index = lookup_valid ? held_index : {theta[PHASE_WIDTH-1:PHASE_WIDTH-2] + 2'd1, theta[PHASE_WIDTH-3:PHASE_WIDTH-10]};
  assign table_offset = table_index[8] ? ~table_index[7:0] : table_index[7:0];
  assign table_magnitude = SINE_ROM[table_offset];
  assign table_value = table_index[9] ? -$signed({1'b0, table_magnitude}) : $signed({1'b0, table_magnitude});

  // stage 1: sample and cosine

  logic signed [SAMPLE_WIDTH-1:0] lookup_i;
  logic signed [SAMPLE_WIDTH-1:0] lookup_q;
  logic signed [SAMPLE_WIDTH-1:0] coefficient;
  logic                           lookup_ontime;
  logic [COUNT_WIDTH-1:0]         lookup_count;
  logic [STAMP_WIDTH-1:0]         lookup_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      second_pass <= 1'b0;
      held_index <= '0;
      lookup_i <= '0;
      lookup_q <= '0;
      coefficient <= '0;
      lookup_ontime <= 1'b0;
      lookup_count <= '0;
      lookup_stamp <= '0;
    end else begin
      lookup_valid <= in_valid;
      second_pass <= lookup_valid;
      if (in_valid) begin
        held_index <= theta[PHASE_WIDTH-1:PHASE_WIDTH-10];
        lookup_i <= in_i;
        lookup_q <= in_q;
        lookup_ontime <= in_ontime;
        lookup_count <= in_count;
        lookup_stamp <= in_stamp;
      end
      if (in_valid || lookup_valid) begin
        coefficient <= table_value;
      end
    end
  end

  spacing : assert property (@(posedge clk) disable iff (!rst_n) in_valid |=> !in_valid);

  // stages 2 and 3: partial products, the cosine terms first and the sine
  // terms in the next cycle, on two multipliers shared by I and Q
  // each 12x12 product is split at bit 6 of the coefficient into two 12x6
  // products, and the halves are added in stage 4 to keep the multiply
  // within one cycle at the slow corner

  logic signed [6:0]               coefficient_high;
  logic signed [6:0]               coefficient_low;
  logic signed [PARTIAL_WIDTH-1:0] i_high;
  logic signed [PARTIAL_WIDTH-1:0] i_low;
  logic signed [PARTIAL_WIDTH-1:0] q_high;
  logic signed [PARTIAL_WIDTH-1:0] q_low;

  assign coefficient_high = 7'($signed(coefficient[SAMPLE_WIDTH-1:6]));
  assign coefficient_low = $signed({1'b0, coefficient[5:0]});
  assign i_high = lookup_i * coefficient_high;
  assign i_low = lookup_i * coefficient_low;
  assign q_high = lookup_q * coefficient_high;
  assign q_low = lookup_q * coefficient_low;

  logic                            product_valid;
  logic signed [PARTIAL_WIDTH-1:0] ic_high;
  logic signed [PARTIAL_WIDTH-1:0] ic_low;
  logic signed [PARTIAL_WIDTH-1:0] qc_high;
  logic signed [PARTIAL_WIDTH-1:0] qc_low;
  logic signed [PARTIAL_WIDTH-1:0] qs_high;
  logic signed [PARTIAL_WIDTH-1:0] qs_low;
  logic signed [PARTIAL_WIDTH-1:0] is_high;
  logic signed [PARTIAL_WIDTH-1:0] is_low;
  logic                            product_ontime;
  logic [COUNT_WIDTH-1:0]          product_count;
  logic [STAMP_WIDTH-1:0]          product_stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      ic_high <= '0;
      ic_low <= '0;
      qc_high <= '0;
      qc_low <= '0;
      qs_high <= '0;
      qs_low <= '0;
      is_high <= '0;
      is_low <= '0;
      product_ontime <= 1'b0;
      product_count <= '0;
      product_stamp <= '0;
    end else begin
      product_valid <= second_pass;
      if (lookup_valid) begin
        ic_high <= i_high;
        ic_low <= i_low;
        qc_high <= q_high;
        qc_low <= q_low;
      end
      if (second_pass) begin
        qs_high <= q_high;
        qs_low <= q_low;
        is_high <= i_high;
        is_low <= i_low;
        product_ontime <= lookup_ontime;
        product_count <= lookup_count;
        product_stamp <= lookup_stamp;
      end
    end
  end

  // stage 4: sums, rounding and saturation

  localparam logic signed [SUM_WIDTH-1:0] HALF = 1024;

  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;
  logic signed [SUM_WIDTH-12:0] scaled_i;
  logic signed [SUM_WIDTH-12:0] scaled_q;
  logic signed [SAMPLE_WIDTH-1:0] rotated_i;
  logic signed [SAMPLE_WIDTH-1:0] rotated_q;

  assign sum_i = ((SUM_WIDTH'(ic_high) + SUM_WIDTH'(qs_high)) <<< 6) + SUM_WIDTH'(ic_low) + SUM_WIDTH'(qs_low) + HALF;
  assign sum_q = ((SUM_WIDTH'(qc_high) - SUM_WIDTH'(is_high)) <<< 6) + SUM_WIDTH'(qc_low) - SUM_WIDTH'(is_low) + HALF;
  assign scaled_i = (SUM_WIDTH - 11)'(sum_i >>> 11);
  assign scaled_q = (SUM_WIDTH - 11)'(sum_q >>> 11);

  always_comb begin
    if (scaled_i > 2047) begin
      rotated_i = 12'sd2047;
    end else if (scaled_i < -2048) begin
      rotated_i = -12'sd2048;
    end else begin
      rotated_i = scaled_i[SAMPLE_WIDTH-1:0];
    end
    if (scaled_q > 2047) begin
      rotated_q = 12'sd2047;
    end else if (scaled_q < -2048) begin
      rotated_q = -12'sd2048;
    end else begin
      rotated_q = scaled_q[SAMPLE_WIDTH-1:0];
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
        out_i <= rotated_i;
        out_q <= rotated_q;
        out_ontime <= product_ontime;
        out_count <= product_count;
        out_stamp <= product_stamp;
      end
    end
  end

endmodule
