module error_detector
  import demod_pkg::*;
  import demod_tables_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           interp_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] interp_i,
  input  logic signed [SAMPLE_WIDTH-1:0] interp_q,
  input  logic                           interp_ontime,

  input  logic                           xd_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] xd_i,
  input  logic signed [SAMPLE_WIDTH-1:0] xd_q,
  input  logic                           xd_ontime,
  input  logic [COUNT_WIDTH-1:0]         xd_count,

  input  logic                           dec_valid,
  input  logic                           dec_bit,
  input  logic                           dec_parity,
  input  logic signed [SAMPLE_WIDTH-1:0] dec_err,
  input  logic                           dec_mine,
  input  logic [COUNT_WIDTH-1:0]         dec_count,

  input  logic                           locked,
  input  logic [3:0]                     timing_kp,
  input  logic [3:0]                     timing_ki,

  output logic                           phase_valid,
  output logic signed [SAMPLE_WIDTH-1:0] phase_error,
  output logic                           gain_valid,
  output logic signed [23:0]             gain_error,
  output logic signed [10:0]             adj,
  output logic                           agree_valid,
  output logic                           agree,
  output logic signed [SAMPLE_WIDTH:0]   signal_mean
);

  // on-time interpolants only, indexed by the count above bit 0; 16 entries
  // hold the last 32 counts, which is 64 cycles at the two-cycle item spacing
  // against about 40 cycles from the history write to the read of the
  // decision
  localparam int DEPTH = 16;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int TAG_BITS = COUNT_WIDTH - INDEX_WIDTH;

  // history of derotated on-time interpolants

  logic signed [SAMPLE_WIDTH-1:0] history_i [DEPTH];
  logic signed [SAMPLE_WIDTH-1:0] history_q [DEPTH];
  logic [TAG_BITS-1:0]            history_tag [DEPTH];
  logic [DEPTH-1:0]               history_written;
  logic [INDEX_WIDTH-1:0]         write_index;
  logic [TAG_BITS-1:0]            write_tag;

  assign write_index = xd_count[INDEX_WIDTH:1];
  assign write_tag = {xd_count[COUNT_WIDTH-1:INDEX_WIDTH+1], xd_count[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        history_i[entry] <= '0;
        history_q[entry] <= '0;
        history_tag[entry] <= '0;
      end
      history_written <= '0;
    end else if (xd_valid && xd_ontime) begin
      history_i[write_index] <= xd_i;
      history_q[write_index] <= xd_q;
      history_tag[write_index] <= write_tag;
      history_written[write_index] <= 1'b1;
    end
  end

  // decision arrival register, cycle 7 of the combining loop

  logic                           arrival_valid;
  logic                           arrival_bit;
  logic                           arrival_parity;
  logic signed [SAMPLE_WIDTH-1:0] arrival_err;
  logic                           arrival_mine;
  logic [COUNT_WIDTH-1:0]         arrival_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_bit <= 1'b0;
      arrival_parity <= 1'b0;
      arrival_err <= '0;
      arrival_mine <= 1'b0;
      arrival_count <= '0;
    end else begin
      arrival_valid <= dec_valid;
      if (dec_valid) begin
        arrival_bit <= dec_bit;
        arrival_parity <= dec_parity;
        arrival_err <= dec_err;
        arrival_mine <= dec_mine;
        arrival_count <= dec_count;
      end
    end
  end

  // history read by count
  // the count bits outside the index are kept as a tag, so an overwritten
  // entry is never taken for the decision's own sample

  logic [INDEX_WIDTH-1:0]         read_index;
  logic signed [SAMPLE_WIDTH-1:0] read_i;
  logic signed [SAMPLE_WIDTH-1:0] read_q;
  logic                           hit;
  logic                           usable;
  logic signed [SAMPLE_WIDTH-1:0] on_axis;
  logic signed [SAMPLE_WIDTH-1:0] crossing;
  logic                           negate;
  logic signed [SAMPLE_WIDTH-1:0] phase_next;
  logic signed [SAMPLE_WIDTH:0]   off_axis;

  assign read_index = arrival_count[INDEX_WIDTH:1];
  assign read_i = history_i[read_index];
  assign read_q = history_q[read_index];
  assign hit = history_written[read_index] && history_tag[read_index] == {arrival_count[COUNT_WIDTH-1:INDEX_WIDTH+1], arrival_count[0]};
  assign usable = arrival_valid && arrival_mine && hit;

  assign on_axis = arrival_parity ? read_q : read_i;
  assign crossing = arrival_parity ? read_i : read_q;
  assign off_axis = arrival_parity ? -(SAMPLE_WIDTH + 1)'(read_i) : (SAMPLE_WIDTH + 1)'(read_q);

  // d * off(x) is the crossing component, negated for parity 1 or a 0 bit
  // but not both; negating -2048 saturates to 2047
  assign negate = arrival_parity ^ !arrival_bit;

  always_comb begin
    if (!negate) begin
      phase_next = crossing;
    end else if (crossing == {1'b1, {(SAMPLE_WIDTH - 1){1'b0}}}) begin
      phase_next = {1'b0, {(SAMPLE_WIDTH - 1){1'b1}}};
    end else begin
      phase_next = -crossing;
    end
  end

  // phase error and agreement, cycle 8

  logic                           gain_pending;
  logic signed [SAMPLE_WIDTH-1:0] gain_on_axis;
  logic signed [SAMPLE_WIDTH-1:0] gain_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_error <= '0;
      gain_pending <= 1'b0;
      gain_on_axis <= '0;
      gain_err <= '0;
      agree_valid <= 1'b0;
      agree <= 1'b0;
    end else begin
      phase_valid <= usable;
      gain_pending <= usable;
      if (usable) begin
        phase_error <= phase_next;
        gain_on_axis <= on_axis;
        gain_err <= arrival_err;
      end
      agree_valid <= arrival_valid && arrival_mine;
      if (arrival_valid && arrival_mine) begin
        agree <= hit && (on_axis[SAMPLE_WIDTH-1] ^ arrival_bit);
      end
    end
  end

  // signal against the decisions, a mean over about 32 of them
  logic signed [SAMPLE_WIDTH-1:0] aligned;
  logic signed [SAMPLE_WIDTH+5:0] aligned_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= '0;
      aligned_sum <= '0;
    end else begin
      if (usable) begin
        if (arrival_bit) begin
          aligned <= on_axis;
        end else if (on_axis == {1'b1, {(SAMPLE_WIDTH - 1){1'b0}}}) begin
          aligned <= {1'b0, {(SAMPLE_WIDTH - 1){1'b1}}};
        end else begin
          aligned <= -on_axis;
        end
      end
      if (gain_pending) begin
        aligned_sum <= aligned_sum + (SAMPLE_WIDTH + 6)'(aligned) - (aligned_sum >>> 5);
      end
    end
  end

  assign signal_mean = aligned_sum[SAMPLE_WIDTH+5:5];

  // gain error product, cycle 9

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid <= 1'b0;
      gain_error <= '0;
    end else begin
      gain_valid <= gain_pending;
      if (gain_pending) begin
        gain_error <= gain_err * gain_on_axis;
      end
    end
  end

  // decision-directed timing error
  // decision k is scored when k+1 arrives, from the decisions on either side,
  // with its sign turned over for an odd symbol

  logic                         previous_seen;
  logic                         previous_bit;
  logic                         current_seen;
  logic                         current_bit;
  logic                         current_usable;
  logic                         current_parity;
  logic signed [SAMPLE_WIDTH:0] current_off_axis;
  logic signed [15:0]           scaled_off_axis;
  logic                         directed_valid;
  logic signed [15:0]           directed_error;

  assign scaled_off_axis = 16'(current_off_axis) <<< 2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_seen <= 1'b0;
      previous_bit <= 1'b0;
      current_seen <= 1'b0;
      current_bit <= 1'b0;
      current_usable <= 1'b0;
      current_parity <= 1'b0;
      current_off_axis <= '0;
      directed_valid <= 1'b0;
      directed_error <= '0;
    end else begin
      directed_valid <= arrival_valid && previous_seen && current_usable;
      if (arrival_valid) begin
        previous_seen <= current_seen;
        previous_bit <= current_bit;
        current_seen <= 1'b1;
        current_bit <= arrival_bit;
        current_usable <= usable;
        current_parity <= arrival_parity;
        current_off_axis <= off_axis;
        if (previous_bit == arrival_bit) begin
          directed_error <= '0;
        end else if (previous_bit ^ current_parity ^ (DD_SIGN < 0)) begin
          directed_error <= scaled_off_axis;
        end else begin
          directed_error <= -scaled_off_axis;
        end
      end
    end
  end

  // decision-free error from the squared interpolants before derotation
  // one multiplier makes two passes for each interpolant, i*q and then
  // (i+q)*(i-q), which is i*i - q*q, so the next interpolant may come two
  // cycles after the one before and never sooner

  localparam int OPERAND_WIDTH = SAMPLE_WIDTH + 1;
  localparam int SQUARE_PARTIAL_WIDTH = OPERAND_WIDTH + 7;
  localparam int SQUARE_WIDTH = 2 * OPERAND_WIDTH;

  logic                            armed;
  logic                            square_start;
  logic                            first_pass;
  logic                            second_pass;
  logic                            operand_mid;
  logic signed [OPERAND_WIDTH-1:0] operand_a;
  logic signed [OPERAND_WIDTH-1:0] operand_b;

  assign square_start = interp_valid && (interp_ontime || armed);

  // a mid interpolant counts only straight after an on-time one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      first_pass <= 1'b0;
      second_pass <= 1'b0;
      operand_mid <= 1'b0;
      operand_a <= '0;
      operand_b <= '0;
    end else begin
      first_pass <= square_start;
      second_pass <= first_pass;
      if (interp_valid) begin
        armed <= interp_ontime;
      end
      if (square_start) begin
        operand_mid <= !interp_ontime;
        operand_a <= OPERAND_WIDTH'(interp_i);
        operand_b <= OPERAND_WIDTH'(interp_q);
      end else if (first_pass) begin
        operand_a <= operand_a + operand_b;
        operand_b <= operand_a - operand_b;
      end
    end
  end

  spacing : assert property (@(posedge clk) disable iff (!rst_n) interp_valid |=> !interp_valid);

  // partial products, the second operand split at bit 6

  logic signed [6:0] operand_high;
  logic signed [6:0] operand_low;

  assign operand_high = operand_b[OPERAND_WIDTH-1:6];
  assign operand_low = $signed({1'b0, operand_b[5:0]});

  logic                                   partial_valid;
  logic                                   partial_real;
  logic                                   partial_mid;
  logic signed [SQUARE_PARTIAL_WIDTH-1:0] partial_high;
  logic signed [SQUARE_PARTIAL_WIDTH-1:0] partial_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_real <= 1'b0;
      partial_mid <= 1'b0;
      partial_high <= '0;
      partial_low <= '0;
    end else begin
      partial_valid <= first_pass || second_pass;
      partial_real <= second_pass;
      if (first_pass || second_pass) begin
        partial_mid <= operand_mid;
        partial_high <= operand_a * operand_high;
        partial_low <= operand_a * operand_low;
      end
    end
  end

  // squared terms

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate_term(input logic signed [SQUARE_WIDTH-1:0] value);
    if (value > 2047) begin
      return 12'sd2047;
    end else if (value < -2048) begin
      return -12'sd2048;
    end else begin
      return value[SAMPLE_WIDTH-1:0];
    end
  endfunction

  logic signed [SQUARE_WIDTH-1:0] square;

  assign square = (SQUARE_WIDTH'(partial_high) <<< 6) + SQUARE_WIDTH'(partial_low);

  logic                           term_valid;
  logic                           term_mid;
  logic signed [SAMPLE_WIDTH-1:0] term_real;
  logic signed [SAMPLE_WIDTH-1:0] term_imaginary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_mid <= 1'b0;
      term_real <= '0;
      term_imaginary <= '0;
    end else begin
      term_valid <= partial_valid && partial_real;
      if (partial_valid && partial_real) begin
        term_mid <= partial_mid;
        term_real <= saturate_term(square >>> 10);
      end
      if (partial_valid && !partial_real) begin
        term_imaginary <= saturate_term(square >>> 9);
      end
    end
  end

  // averages over about 16 symbols, the sign of the term alternating by symbol

  localparam int AVERAGE_WIDTH = 18;

  logic                            symbol_negative;
  logic signed [AVERAGE_WIDTH-1:0] ontime_real;
  logic signed [AVERAGE_WIDTH-1:0] ontime_imaginary;
  logic signed [AVERAGE_WIDTH-1:0] mid_real;
  logic signed [AVERAGE_WIDTH-1:0] mid_imaginary;
  logic signed [AVERAGE_WIDTH-1:0] real_base;
  logic signed [AVERAGE_WIDTH-1:0] imaginary_base;
  logic signed [AVERAGE_WIDTH-1:0] real_average;
  logic signed [AVERAGE_WIDTH-1:0] imaginary_average;

  assign real_base = term_mid ? mid_real : ontime_real;
  assign imaginary_base = term_mid ? mid_imaginary : ontime_imaginary;

  function automatic logic signed [AVERAGE_WIDTH-1:0] average_step(
    input logic signed [AVERAGE_WIDTH-1:0] average,
    input logic signed [SAMPLE_WIDTH-1:0]  term,
    input logic                            negative
  );
    logic signed [AVERAGE_WIDTH+1:0] signed_term;
    logic signed [AVERAGE_WIDTH+1:0] sum;
    signed_term = negative ? -(AVERAGE_WIDTH + 2)'(term) : (AVERAGE_WIDTH + 2)'(term);
    sum = (AVERAGE_WIDTH + 2)'(average) + signed_term - (AVERAGE_WIDTH + 2)'(average >>> 4);
    if (sum > (2 ** (AVERAGE_WIDTH - 1)) - 1) begin
      return {1'b0, {(AVERAGE_WIDTH - 1){1'b1}}};
    end else if (sum < -(2 ** (AVERAGE_WIDTH - 1))) begin
      return {1'b1, {(AVERAGE_WIDTH - 1){1'b0}}};
    end else begin
      return sum[AVERAGE_WIDTH-1:0];
    end
  endfunction

  assign real_average = average_step(real_base, term_real, symbol_negative);
  assign imaginary_average = average_step(imaginary_base, term_imaginary, symbol_negative);

  // product of the averages in three passes over 6-bit parts of the on-time
  // average, high part first, one multiplier each for real and imaginary
  // the mid average holds through the passes, because the next mid term is at
  // least four cycles later; the on-time average can change after the second
  // pass, so each part is taken into the factor register one pass ahead

  localparam int PARTIAL_WIDTH = AVERAGE_WIDTH + 7;
  localparam int SUM_WIDTH = 2 * AVERAGE_WIDTH + 2;

  logic [1:0]        pass_count;
  logic              factor_signed;
  logic [5:0]        real_factor;
  logic [5:0]        imaginary_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_negative <= 1'b0;
      ontime_real <= '0;
      ontime_imaginary <= '0;
      mid_real <= '0;
      mid_imaginary <= '0;
      pass_count <= '0;
      factor_signed <= 1'b0;
      real_factor <= '0;
      imaginary_factor <= '0;
    end else begin
      if (term_valid && term_mid) begin
        mid_real <= real_average;
        mid_imaginary <= imaginary_average;
        symbol_negative <= !symbol_negative;
      end else if (term_valid) begin
        ontime_real <= real_average;
        ontime_imaginary <= imaginary_average;
      end
      if (term_valid && term_mid) begin
        pass_count <= 2'd1;
        factor_signed <= 1'b1;
        real_factor <= ontime_real[17:12];
        imaginary_factor <= ontime_imaginary[17:12];
      end else if (pass_count != 2'd0) begin
        pass_count <= pass_count + 2'd1;
        factor_signed <= 1'b0;
        if (pass_count == 2'd1) begin
          real_factor <= ontime_real[11:6];
          imaginary_factor <= ontime_imaginary[11:6];
        end else begin
          real_factor <= ontime_real[5:0];
          imaginary_factor <= ontime_imaginary[5:0];
        end
      end
    end
  end

  logic signed [6:0] real_multiplier;
  logic signed [6:0] imaginary_multiplier;

  assign real_multiplier = $signed({factor_signed && real_factor[5], real_factor});
  assign imaginary_multiplier = $signed({factor_signed && imaginary_factor[5], imaginary_factor});

  logic                            product_valid;
  logic                            product_first;
  logic                            product_last;
  logic signed [PARTIAL_WIDTH-1:0] product_real;
  logic signed [PARTIAL_WIDTH-1:0] product_imaginary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_real <= '0;
      product_imaginary <= '0;
    end else begin
      product_valid <= pass_count != 2'd0;
      product_first <= pass_count == 2'd1;
      product_last <= pass_count == 2'd3;
      if (pass_count != 2'd0) begin
        product_real <= mid_real * real_multiplier;
        product_imaginary <= mid_imaginary * imaginary_multiplier;
      end
    end
  end

  logic                        sum_done;
  logic signed [SUM_WIDTH-1:0] product_sum;
  logic signed [SUM_WIDTH-1:0] sum_base;

  assign sum_base = product_first ? '0 : product_sum <<< 6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
      product_sum <= '0;
    end else begin
      sum_done <= product_valid && product_last;
      if (product_valid) begin
        product_sum <= sum_base + SUM_WIDTH'(product_real) + SUM_WIDTH'(product_imaginary);
      end
    end
  end

  logic signed [SUM_WIDTH-15:0] product_scaled;
  logic signed [SUM_WIDTH-15:0] product_signed;
  logic                         free_valid;
  logic signed [15:0]           free_error;

  assign product_scaled = (SUM_WIDTH - 14)'(product_sum >>> 14);
  assign product_signed = (NDA_SIGN < 0) ? -product_scaled : product_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_error <= '0;
    end else begin
      free_valid <= sum_done;
      if (sum_done) begin
        if (product_signed > 32767) begin
          free_error <= 16'sh7FFF;
        end else if (product_signed < -32768) begin
          free_error <= 16'sh8000;
        end else begin
          free_error <= product_signed[15:0];
        end
      end
    end
  end

  // timing loop filter, fed by the detector that the lock state selects

  logic               timing_valid;
  logic signed [15:0] timing_error;

  assign timing_valid = locked ? directed_valid : free_valid;
  assign timing_error = locked ? directed_error : free_error;

  loop_filter u_timing_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (timing_valid),
    .in_error (timing_error),
    .kp       (timing_kp),
    .ki       (timing_ki),
    .adj      (adj)
  );

endmodule
