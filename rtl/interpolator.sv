module interpolator
  import demod_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           in_valid,
  input  logic signed [AGC_WIDTH-1:0]    in_i,
  input  logic signed [AGC_WIDTH-1:0]    in_q,
  input  logic [STAMP_WIDTH-1:0]         in_stamp,
  input  logic [PERIOD_WIDTH-1:0]        in_period,
  input  logic signed [10:0]             adj,
  input  logic                           flag_swap,
  output logic                           out_valid,
  output logic signed [SAMPLE_WIDTH-1:0] out_i,
  output logic signed [SAMPLE_WIDTH-1:0] out_q,
  output logic                           out_ontime,
  output logic [COUNT_WIDTH-1:0]         out_count,
  output logic [STAMP_WIDTH-1:0]         out_stamp
);

  localparam int POSITION_WIDTH = 18;
  localparam int MU_WIDTH = 8;
  localparam int DIFFERENCE_WIDTH = AGC_WIDTH + 1;
  localparam int PRODUCT_WIDTH = DIFFERENCE_WIDTH + MU_WIDTH + 1;
  localparam int ENTRY_WIDTH = 2 * SAMPLE_WIDTH + STAMP_WIDTH;
  localparam logic [POSITION_WIDTH-1:0] ONE = POSITION_WIDTH'(65536);

  // timing NCO
  // Both interpolants that a sample can produce are found in its arrival cycle, because the
  // step is at least 64,512 and at most two fit below one sample.
  logic [POSITION_WIDTH-1:0] position;
  logic [POSITION_WIDTH-1:0] step;
  logic [POSITION_WIDTH-1:0] position_one_step;
  logic [POSITION_WIDTH-1:0] position_two_steps;
  logic [POSITION_WIDTH-1:0] position_next;
  logic                      first_fits;
  logic                      second_fits;
  logic                      primed;

  assign step = ONE + POSITION_WIDTH'(adj);
  assign position_one_step = position + step;
  assign position_two_steps = position + {step[POSITION_WIDTH-2:0], 1'b0};
  assign first_fits = position < ONE;
  assign second_fits = first_fits && position_one_step < ONE;

  always_comb begin
    if (second_fits) begin
      position_next = position_two_steps - ONE;
    end else if (first_fits) begin
      position_next = position_one_step - ONE;
    end else begin
      position_next = position - ONE;
    end
  end

  // newest pair and the interpolation slots of its arrival
  logic signed [AGC_WIDTH-1:0]        newest_i;
  logic signed [AGC_WIDTH-1:0]        newest_q;
  logic signed [AGC_WIDTH-1:0]        older_i;
  logic signed [AGC_WIDTH-1:0]        older_q;
  logic signed [DIFFERENCE_WIDTH-1:0] difference_i;
  logic signed [DIFFERENCE_WIDTH-1:0] difference_q;
  logic [STAMP_WIDTH-1:0]             newest_stamp;
  logic [STAMP_WIDTH-1:0]             older_stamp;
  logic [PERIOD_WIDTH-1:0]            period;
  logic [MU_WIDTH-1:0]                first_mu;
  logic [MU_WIDTH-1:0]                second_mu;
  logic                               first_due;
  logic                               second_waiting;
  logic                               second_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      primed <= 1'b0;
      newest_i <= '0;
      newest_q <= '0;
      older_i <= '0;
      older_q <= '0;
      difference_i <= '0;
      difference_q <= '0;
      newest_stamp <= '0;
      older_stamp <= '0;
      period <= '0;
      first_mu <= '0;
      second_mu <= '0;
      first_due <= 1'b0;
      second_waiting <= 1'b0;
      second_due <= 1'b0;
    end else begin
      first_due <= in_valid && primed && first_fits;
      second_waiting <= in_valid && primed && second_fits;
      second_due <= second_waiting;
      if (in_valid) begin
        primed <= 1'b1;
        newest_i <= in_i;
        newest_q <= in_q;
        older_i <= newest_i;
        older_q <= newest_q;
        difference_i <= DIFFERENCE_WIDTH'(in_i) - DIFFERENCE_WIDTH'(newest_i);
        difference_q <= DIFFERENCE_WIDTH'(in_q) - DIFFERENCE_WIDTH'(newest_q);
        newest_stamp <= in_stamp;
        older_stamp <= newest_stamp;
        period <= in_period;
        first_mu <= position[POSITION_WIDTH-3:POSITION_WIDTH-2-MU_WIDTH];
        second_mu <= position_one_step[POSITION_WIDTH-3:POSITION_WIDTH-2-MU_WIDTH];
        if (primed) begin
          position <= position_next;
        end
      end
    end
  end

  // interpolation
  // The rounding offset of 8 and the older sample both ride in the multiply as addends.
  // The sum is 4,096 times the rounded result plus a fraction, so one shift gives it exactly.
  logic                             interpolate;
  logic [MU_WIDTH-1:0]              mu;
  logic signed [PRODUCT_WIDTH-1:0]  sum_i;
  logic signed [PRODUCT_WIDTH-1:0]  sum_q;
  logic [STAMP_WIDTH-1:0]           stamp;
  logic [ENTRY_WIDTH-1:0]           entry;

  assign interpolate = first_due || second_due;
  assign mu = second_due ? second_mu : first_mu;
  assign sum_i = $signed({1'b0, mu}) * difference_i
               + (PRODUCT_WIDTH'(older_i) <<< MU_WIDTH)
               + PRODUCT_WIDTH'(2048);
  assign sum_q = $signed({1'b0, mu}) * difference_q
               + (PRODUCT_WIDTH'(older_q) <<< MU_WIDTH)
               + PRODUCT_WIDTH'(2048);
  assign stamp = STAMP_WIDTH'((mu * period + {older_stamp, MU_WIDTH'(0)}) >> MU_WIDTH);
  assign entry = {round_sample(sum_i), round_sample(sum_q), stamp};

  // output queue
  // Two entries hold the second interpolant of a sample while the output keeps its
  // two-cycle spacing. A third would need two such samples within one burst of samples
  // two cycles apart, and a burst is bounded by the sample FIFO while seconds are at least
  // 63 samples apart.
  logic [ENTRY_WIDTH-1:0] queue [2];
  logic                   queue_write;
  logic                   queue_read;
  logic [1:0]             queue_count;
  logic                   pop;

  assign pop = queue_count != 2'd0 && !out_valid;

  always_ff @(posedge clk) begin
    if (interpolate) begin
      queue[queue_write] <= entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (interpolate) begin
        queue_write <= !queue_write;
      end
      if (pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, interpolate} - {1'b0, pop};
    end
  end

  // count, flag and flag swap
  logic                   last_flag;
  logic                   swap_pending;
  logic [COUNT_WIDTH-1:0] count;
  logic                   flag;

  assign flag = swap_pending || flag_swap ? last_flag : !last_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_flag <= 1'b0;
      swap_pending <= 1'b0;
      count <= '0;
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_ontime <= 1'b0;
      out_count <= '0;
      out_stamp <= '0;
    end else begin
      out_valid <= pop;
      swap_pending <= (swap_pending || flag_swap) && !pop;
      if (pop) begin
        {out_i, out_q, out_stamp} <= queue[queue_read];
        out_ontime <= flag;
        out_count <= count;
        last_flag <= flag;
        count <= count + 1'b1;
      end
    end
  end

  function automatic logic signed [SAMPLE_WIDTH-1:0] round_sample(input logic signed [PRODUCT_WIDTH-1:0] sum);
    logic signed [PRODUCT_WIDTH-13:0] scaled;
    scaled = (PRODUCT_WIDTH-12)'(sum >>> 12);
    if (scaled > (PRODUCT_WIDTH-12)'(2 ** (SAMPLE_WIDTH - 1) - 1)) begin
      return SAMPLE_WIDTH'(2 ** (SAMPLE_WIDTH - 1) - 1);
    end
    return scaled[SAMPLE_WIDTH-1:0];
  endfunction

endmodule
