module bit_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic       in_bit,
  input  logic       locked,
  output logic       out_clk,
  output logic       out_data,
  output logic [6:0] fill,
  output logic       running,
  output logic       overflow_event,
  output logic       underflow_event
);

  localparam int DEPTH = 64;
  localparam logic [6:0] HALF = 7'(DEPTH / 2);
  localparam int WINDOW_BITS = 14;
  // no bit period shorter than 5 core cycles: 3 high and 2 low
  localparam logic [23:0] STEP_MAX = 24'd3355443;
  localparam logic [31:0] RATE_MAX = {STEP_MAX, 8'h00};
  localparam int PROPORTIONAL_SHIFT = 10;
  localparam int INTEGRAL_SHIFT = 2;

  typedef enum logic [1:0] {
    WAIT_DATA,
    MEASURE,
    FILLING,
    RUNNING
  } state_t;

  state_t state;

  // output FIFO
  logic             fifo_bits [DEPTH];
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic             push;
  logic             pop;
  logic             full;
  logic             empty;

  assign full = fill == 7'(DEPTH);
  assign empty = fill == 7'd0;
  assign push = in_valid && !full && (state == FILLING || state == RUNNING);

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_bits[write_pointer] <= in_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (push && !pop) begin
        fill <= fill + 7'd1;
      end else if (pop && !push) begin
        fill <= fill - 7'd1;
      end
    end
  end

  // rate estimate over 16,384 cycles
  logic [WINDOW_BITS-1:0] window_count;
  logic [WINDOW_BITS:0]   bit_count;
  logic                   window_wanted;
  logic                   window_open;
  logic                   window_end;
  logic                   window_good;

  assign window_end = window_open && locked && window_count == '1;

  // A pause of the bits while the lock holds would shorten the count, so each window also counts
  // its bits in quarters of 4,096 cycles, and one whose quarters differ by more than QUARTER_SPREAD
  // bits ends without a result and is followed by another.
  localparam int QUARTER_BITS = 12;
  localparam logic [10:0] QUARTER_SPREAD = 11'd3;

  logic [10:0] quarter_count;
  logic [10:0] quarter_total;
  logic [10:0] quarter_low;
  logic [10:0] quarter_high;
  logic [10:0] low_next;
  logic [10:0] high_next;
  logic        quarter_end;
  logic        quarter_first;

  assign quarter_end = window_open && window_count[QUARTER_BITS-1:0] == '1;
  assign quarter_first = window_count[WINDOW_BITS-1:QUARTER_BITS] == '0;
  assign quarter_total = quarter_count + 11'(in_valid);
  assign low_next = quarter_first || quarter_total < quarter_low ? quarter_total : quarter_low;
  assign high_next = quarter_first || quarter_total > quarter_high ? quarter_total : quarter_high;
  assign window_good = window_end && high_next - low_next <= QUARTER_SPREAD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_count <= '0;
      quarter_low <= '0;
      quarter_high <= '0;
    end else if (!window_open || quarter_end) begin
      quarter_count <= '0;
      if (quarter_end) begin
        quarter_low <= low_next;
        quarter_high <= high_next;
      end
    end else if (in_valid) begin
      quarter_count <= quarter_count + 11'd1;
    end
  end

  // The window opens with the first bit that comes while the detector is
  // locked, and a loss of lock inside it drops the window, because bits without
  // lock come with the gaps of acquisition. After the first start every fall of
  // the lock, overflow and underflow asks for a new window, which runs while
  // the output keeps running or refilling, because the link may have come back
  // at a new symbol rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_wanted <= 1'b1;
      window_open <= 1'b0;
    end else begin
      if (!locked || overflow_event || underflow_event) begin
        window_wanted <= 1'b1;
      end else if (window_good) begin
        window_wanted <= 1'b0;
      end

      if (!locked || window_end) begin
        window_open <= 1'b0;
      end else if (window_wanted && in_valid) begin
        window_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      bit_count <= '0;
    end else if (window_open) begin
      window_count <= window_count + 1'b1;
      if (in_valid) begin
        bit_count <= bit_count + 1'b1;
      end
    end else begin
      window_count <= '0;
      bit_count <= '0;
    end
  end

  // pace with fill-level correction
  logic signed [7:0]  fill_error;
  logic signed [25:0] step_sum;
  logic [23:0]        step_next;
  logic [23:0]        step;
  logic [31:0]        rate;
  logic signed [33:0] rate_sum;
  logic [23:0]        pace;
  logic [24:0]        pace_sum;
  logic               due;

  assign fill_error = $signed({1'b0, fill}) - $signed({1'b0, HALF});
  assign step_sum = $signed({2'b00, rate[31:8]}) + ($signed(26'(fill_error)) <<< PROPORTIONAL_SHIFT);
  assign step_next = step_sum < 0 ? 24'd0 : step_sum > $signed({2'b00, STEP_MAX}) ? STEP_MAX : step_sum[23:0];
  assign rate_sum = $signed({2'b00, rate}) + ($signed(34'(fill_error)) <<< INTEGRAL_SHIFT);
  assign pace_sum = {1'b0, pace} + {1'b0, step};

  // the carry is registered to keep the accumulator off the bit clock logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      due <= 1'b0;
    end else begin
      step <= step_next;
      due <= state == RUNNING && pace_sum[24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace <= '0;
    end else if (state == RUNNING) begin
      pace <= pace_sum[23:0];
    end
  end

  // a window after the first start replaces the rate only when the rate has moved by more than
  // 1/64, so that the rounding of the count does not step a rate that the fill loop has trimmed
  logic [31:0] measured;
  logic        rate_moved;

  assign measured = {bit_count, 18'h0} > {1'b0, RATE_MAX} ? RATE_MAX : 32'({bit_count, 18'h0});
  assign rate_moved = {1'b0, measured} > {1'b0, rate} + {7'd0, rate[31:6]}
                      || {1'b0, measured} + {7'd0, measured[31:6]} < {1'b0, rate};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (window_good && (state == MEASURE || rate_moved)) begin
      rate <= measured;
    end else if (state == RUNNING) begin
      if (rate_sum < 0) begin
        rate <= '0;
      end else if (rate_sum > $signed({2'b00, RATE_MAX})) begin
        rate <= RATE_MAX;
      end else begin
        rate <= rate_sum[31:0];
      end
    end
  end

  // bit clock: high for exactly 3 cycles, data loaded as it falls
  logic       clock_high;
  logic [1:0] high_left;
  logic       presented;
  logic       falling;

  assign falling = clock_high && high_left == 2'd0;
  assign pop = falling && !empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_high <= 1'b0;
      high_left <= '0;
      out_data <= 1'b0;
      presented <= 1'b0;
    end else begin
      if (due && presented) begin
        clock_high <= 1'b1;
        high_left <= 2'd2;
      end else if (falling) begin
        clock_high <= 1'b0;
      end else if (clock_high) begin
        high_left <= high_left - 2'd1;
      end

      if (pop) begin
        out_data <= fifo_bits[read_pointer];
      end

      // The first period after a start repeats out_data, so that the data
      // never changes away from a falling edge.
      if (state == FILLING && fill >= HALF) begin
        presented <= 1'b1;
      end else if (falling) begin
        presented <= !empty;
      end
    end
  end

  clock_buffer u_bit_clk_buf (
    .clk_in (clock_high),
    .clk_out(out_clk)
  );

  // start and stop
  // Only the first start waits for a rate window. An underflow refills the FIFO
  // to half full and starts again at the rate held, to avoid discarding the
  // bits of a window when the rate has not changed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_DATA;
      overflow_event <= 1'b0;
      underflow_event <= 1'b0;
    end else begin
      overflow_event <= state == RUNNING && in_valid && full;
      underflow_event <= due && !presented;
      case (state)
        WAIT_DATA: if (in_valid && locked) state <= MEASURE;
        MEASURE: begin
          if (!locked) begin
            state <= WAIT_DATA;
          end else if (window_good) begin
            state <= FILLING;
          end
        end
        FILLING: if (fill >= HALF) state <= RUNNING;
        RUNNING: if (due && !presented) state <= FILLING;
        default: state <= WAIT_DATA;
      endcase
    end
  end

  assign running = state == RUNNING;

endmodule
