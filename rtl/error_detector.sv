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
  output logic                           agree
);

  localparam int DEPTH = 32;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int TAG_BITS = COUNT_WIDTH - INDEX_WIDTH;

  // history of derotated on-time interpolants, indexed by count

  logic signed [SAMPLE_WIDTH-1:0] history_i [DEPTH];
  logic signed [SAMPLE_WIDTH-1:0] history_q [DEPTH];
  logic [TAG_BITS-1:0]            history_tag [DEPTH];
  logic [DEPTH-1:0]               history_written;
  logic [INDEX_WIDTH-1:0]         write_index;

  assign write_index = xd_count[INDEX_WIDTH-1:0];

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
      history_tag[write_index] <= xd_count[COUNT_WIDTH-1:INDEX_WIDTH];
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
  // the upper count bits are kept as a tag, so an entry older than 32
  // interpolants is never taken for the decision's own sample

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

  assign read_index = arrival_count[INDEX_WIDTH-1:0];
  assign read_i = history_i[read_index];
  assign read_q = history_q[read_index];
  assign hit = history_written[read_index] && history_tag[read_index] == arrival_count[COUNT_WIDTH-1:INDEX_WIDTH];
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
  // decision k is scored when k+1 arrives, from the decisions on either side

  logic                         previous_seen;
  logic                         previous_bit;
  logic                         current_seen;
  logic                         current_bit;
  logic                         current_usable;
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
        current_off_axis <= off_axis;
        if (previous_bit == arrival_bit) begin
          directed_error <= '0;
        end else if (previous_bit ^ (DD_SIGN < 0)) begin
          directed_error <= scaled_off_axis;
        end else begin
          directed_error <= -scaled_off_axis;
        end
      end
    end
  end

  // decision-free gardner error on the interpolants before derotation

  logic                           have_ontime;
  logic                           have_mid;
  logic signed [SAMPLE_WIDTH-1:0] ontime_i;
  logic signed [SAMPLE_WIDTH-1:0] ontime_q;
  logic signed [SAMPLE_WIDTH-1:0] mid_i;
  logic signed [SAMPLE_WIDTH-1:0] mid_q;
  logic                           launch_valid;
  logic signed [SAMPLE_WIDTH:0]   difference_i;
  logic signed [SAMPLE_WIDTH:0]   difference_q;
  logic signed [SAMPLE_WIDTH-1:0] launch_mid_i;
  logic signed [SAMPLE_WIDTH-1:0] launch_mid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_ontime <= 1'b0;
      have_mid <= 1'b0;
      ontime_i <= '0;
      ontime_q <= '0;
      mid_i <= '0;
      mid_q <= '0;
      launch_valid <= 1'b0;
      difference_i <= '0;
      difference_q <= '0;
      launch_mid_i <= '0;
      launch_mid_q <= '0;
    end else begin
      launch_valid <= interp_valid && interp_ontime && have_mid;
      if (interp_valid && interp_ontime) begin
        if (have_mid) begin
          difference_i <= (SAMPLE_WIDTH + 1)'(interp_i) - (SAMPLE_WIDTH + 1)'(ontime_i);
          difference_q <= (SAMPLE_WIDTH + 1)'(interp_q) - (SAMPLE_WIDTH + 1)'(ontime_q);
          launch_mid_i <= mid_i;
          launch_mid_q <= mid_q;
        end
        ontime_i <= interp_i;
        ontime_q <= interp_q;
        have_ontime <= 1'b1;
        have_mid <= 1'b0;
      end else if (interp_valid) begin
        if (have_ontime && !have_mid) begin
          mid_i <= interp_i;
          mid_q <= interp_q;
          have_mid <= 1'b1;
        end else begin
          have_ontime <= 1'b0;
          have_mid <= 1'b0;
        end
      end
    end
  end

  // gardner products, mid interpolant split at bit 6

  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + 8;
  localparam int SUM_WIDTH = 2 * SAMPLE_WIDTH + 3;

  logic signed [6:0] mid_i_high;
  logic signed [6:0] mid_i_low;
  logic signed [6:0] mid_q_high;
  logic signed [6:0] mid_q_low;

  assign mid_i_high = 7'($signed(launch_mid_i[SAMPLE_WIDTH-1:6]));
  assign mid_i_low = $signed({1'b0, launch_mid_i[5:0]});
  assign mid_q_high = 7'($signed(launch_mid_q[SAMPLE_WIDTH-1:6]));
  assign mid_q_low = $signed({1'b0, launch_mid_q[5:0]});

  logic                            gardner_product_valid;
  logic signed [PARTIAL_WIDTH-1:0] product_i_high;
  logic signed [PARTIAL_WIDTH-1:0] product_i_low;
  logic signed [PARTIAL_WIDTH-1:0] product_q_high;
  logic signed [PARTIAL_WIDTH-1:0] product_q_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gardner_product_valid <= 1'b0;
      product_i_high <= '0;
      product_i_low <= '0;
      product_q_high <= '0;
      product_q_low <= '0;
    end else begin
      gardner_product_valid <= launch_valid;
      if (launch_valid) begin
        product_i_high <= difference_i * mid_i_high;
        product_i_low <= difference_i * mid_i_low;
        product_q_high <= difference_q * mid_q_high;
        product_q_low <= difference_q * mid_q_low;
      end
    end
  end

  logic signed [SUM_WIDTH-1:0] gardner_sum;
  logic signed [SUM_WIDTH-9:0] gardner_scaled;
  logic signed [SUM_WIDTH-9:0] gardner_signed;
  logic                        gardner_valid;
  logic signed [15:0]          gardner_error;

  assign gardner_sum = ((SUM_WIDTH'(product_i_high) + SUM_WIDTH'(product_q_high)) <<< 6) + SUM_WIDTH'(product_i_low) + SUM_WIDTH'(product_q_low);
  assign gardner_scaled = (SUM_WIDTH - 8)'(gardner_sum >>> 8);
  assign gardner_signed = (NDA_SIGN < 0) ? -gardner_scaled : gardner_scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gardner_valid <= 1'b0;
      gardner_error <= '0;
    end else begin
      gardner_valid <= gardner_product_valid;
      if (gardner_product_valid) begin
        if (gardner_signed > 32767) begin
          gardner_error <= 16'sh7FFF;
        end else if (gardner_signed < -32768) begin
          gardner_error <= 16'sh8000;
        end else begin
          gardner_error <= gardner_signed[15:0];
        end
      end
    end
  end

  // timing loop filter, fed by the detector that the lock state selects

  logic               timing_valid;
  logic signed [15:0] timing_error;

  assign timing_valid = locked ? directed_valid : gardner_valid;
  assign timing_error = locked ? directed_error : gardner_error;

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
