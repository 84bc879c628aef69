module combiner
  import demod_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     mode,
  input  logic                           l_feeding,
  input  logic                           r_feeding,
  input  logic                           l_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] l_i,
  input  logic signed [SAMPLE_WIDTH-1:0] l_q,
  input  logic                           l_ontime,
  input  logic [COUNT_WIDTH-1:0]         l_count,
  input  logic [STAMP_WIDTH-1:0]         l_stamp,
  input  logic [PERIOD_WIDTH-1:0]        l_period,
  input  logic                           r_valid,
  input  logic signed [SAMPLE_WIDTH-1:0] r_i,
  input  logic signed [SAMPLE_WIDTH-1:0] r_q,
  input  logic                           r_ontime,
  input  logic [COUNT_WIDTH-1:0]         r_count,
  input  logic [STAMP_WIDTH-1:0]         r_stamp,
  input  logic [PERIOD_WIDTH-1:0]        r_period,
  input  logic [WEIGHT_WIDTH-1:0]        l_weight,
  input  logic [WEIGHT_WIDTH-1:0]        r_weight,
  output logic                           l_swap,
  output logic                           r_swap,
  output logic                           c_valid,
  output logic signed [SAMPLE_WIDTH-1:0] c_i,
  output logic signed [SAMPLE_WIDTH-1:0] c_q,
  output logic                           c_ontime,
  output logic [TAG_WIDTH-1:0]           c_tag,
  output logic                           cap_valid,
  output logic                           cap_l_used,
  output logic signed [SAMPLE_WIDTH-1:0] cap_l_i,
  output logic signed [SAMPLE_WIDTH-1:0] cap_l_q,
  output logic                           cap_r_used,
  output logic signed [SAMPLE_WIDTH-1:0] cap_r_i,
  output logic signed [SAMPLE_WIDTH-1:0] cap_r_q
);

  localparam int ENTRY_WIDTH = 1 + COUNT_WIDTH + STAMP_WIDTH + 2 * SAMPLE_WIDTH;
  localparam int WAIT_WIDTH = PERIOD_WIDTH - 2;
  localparam int JUDGED = 32;
  localparam int JUDGED_WIDTH = $clog2(JUDGED + 1);
  localparam int OFFSET_WIDTH = PERIOD_WIDTH + 2;
  localparam int OFFSET_SHIFT = 5;
  localparam int ACC_WIDTH = OFFSET_WIDTH + OFFSET_SHIFT;

  // mode decode
  logic [1:0] mode_previous;
  logic mode_change;
  logic use_l;
  logic use_r;
  logic paired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_previous <= MODE_AUTO;
    end else begin
      mode_previous <= mode;
    end
  end

  assign mode_change = mode != mode_previous;

  always_comb begin
    case (mode)
      MODE_BOTH: begin
        use_l = 1'b1;
        use_r = 1'b1;
      end
      MODE_LHCP: begin
        use_l = 1'b1;
        use_r = 1'b0;
      end
      MODE_RHCP: begin
        use_l = 1'b0;
        use_r = 1'b1;
      end
      default: begin
        use_l = l_feeding;
        use_r = r_feeding;
      end
    endcase
  end

  assign paired = use_l && use_r;

  // skew fifos
  logic l_flush;
  logic r_flush;
  logic l_pop;
  logic r_pop;
  logic l_head_valid;
  logic r_head_valid;
  logic [ENTRY_WIDTH-1:0] l_head;
  logic [ENTRY_WIDTH-1:0] r_head;

  // a fifo is emptied at a mode change and kept empty while its side is out of use
  assign l_flush = mode_change || !use_l || !l_feeding;
  assign r_flush = mode_change || !use_r || !r_feeding;

  combiner_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(8)
  ) u_fifo_lhcp (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (l_flush),
    .push      (l_valid),
    .push_data ({l_ontime, l_count, l_stamp, l_i, l_q}),
    .pop       (l_pop),
    .head_valid(l_head_valid),
    .head_data (l_head)
  );

  combiner_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(8)
  ) u_fifo_rhcp (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (r_flush),
    .push      (r_valid),
    .push_data ({r_ontime, r_count, r_stamp, r_i, r_q}),
    .pop       (r_pop),
    .head_valid(r_head_valid),
    .head_data (r_head)
  );

  // a head is not used in the cycle its fifo is emptied
  logic l_live;
  logic r_live;

  assign l_live = l_head_valid && !l_flush;
  assign r_live = r_head_valid && !r_flush;

  // head fields
  logic l_head_ontime;
  logic [COUNT_WIDTH-1:0] l_head_count;
  logic [STAMP_WIDTH-1:0] l_head_stamp;
  logic signed [SAMPLE_WIDTH-1:0] l_head_i;
  logic signed [SAMPLE_WIDTH-1:0] l_head_q;
  logic r_head_ontime;
  logic [COUNT_WIDTH-1:0] r_head_count;
  logic [STAMP_WIDTH-1:0] r_head_stamp;
  logic signed [SAMPLE_WIDTH-1:0] r_head_i;
  logic signed [SAMPLE_WIDTH-1:0] r_head_q;

  assign {l_head_ontime, l_head_count, l_head_stamp, l_head_i, l_head_q} = l_head;
  assign {r_head_ontime, r_head_count, r_head_stamp, r_head_i, r_head_q} = r_head;

  // sample periods and pairing window
  // They reset to the alignment delay's own reset estimate, so that the first heads after a reset
  // pair within a whole period like any later ones.
  localparam logic [PERIOD_WIDTH-1:0] PERIOD_RESET = PERIOD_WIDTH'(47);

  logic [PERIOD_WIDTH-1:0] l_period_held;
  logic [PERIOD_WIDTH-1:0] r_period_held;
  logic [PERIOD_WIDTH-1:0] window;
  logic [PERIOD_WIDTH-1:0] handover_wait;
  logic [PERIOD_WIDTH-1:0] offset_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_period_held <= PERIOD_RESET;
      r_period_held <= PERIOD_RESET;
      window <= PERIOD_RESET;
      handover_wait <= PERIOD_RESET;
      offset_limit <= PERIOD_RESET;
    end else begin
      if (l_valid) begin
        l_period_held <= l_period;
      end
      if (r_valid) begin
        r_period_held <= r_period;
      end
      if (l_period_held > r_period_held) begin
        window <= l_period_held;
      end else begin
        window <= r_period_held;
      end
      handover_wait <= (window >> 3) + (window >> 4);
      offset_limit <= (window >> 1) + (window >> 3) + (window >> 4);
    end
  end

  // stamp comparison of the heads
  logic signed [STAMP_WIDTH-1:0] stamp_difference;
  logic signed [STAMP_WIDTH:0] difference_wide;
  logic signed [STAMP_WIDTH:0] period_wide;
  logic signed [STAMP_WIDTH:0] half_wide;
  logic within_period;
  logic within_half;
  logic l_older;
  logic flags_agree;
  logic signed [STAMP_WIDTH:0] partner_offset;

  assign stamp_difference = l_head_stamp - r_head_stamp;
  assign difference_wide = (STAMP_WIDTH + 1)'(stamp_difference);
  assign period_wide = (STAMP_WIDTH + 1)'(window);
  assign half_wide = (STAMP_WIDTH + 1)'(window[PERIOD_WIDTH-1:1]);
  assign within_period = difference_wide + period_wide > 0 && period_wide - difference_wide > 0;
  assign within_half = difference_wide + half_wide > 0 && half_wide - difference_wide > 0;
  assign l_older = stamp_difference < 0;
  assign flags_agree = l_head_ontime == r_head_ontime;

  // offset of the other polarization's interpolant of the master's flag, which lies one period
  // beyond a close head of the other flag
  always_comb begin
    if (flags_agree) begin
      partner_offset = difference_wide;
    end else if (l_older) begin
      partner_offset = difference_wide + period_wide;
    end else begin
      partner_offset = difference_wide - period_wide;
    end
  end

  // the comparison is registered and acted on in the next cycle, and is stale
  // for one cycle after either head changes
  logic compare_pair;
  logic compare_near;
  logic compare_close;
  logic compare_older;
  logic signed [OFFSET_WIDTH-1:0] compare_offset;
  logic popped;
  logic l_head_seen;
  logic r_head_seen;
  logic compare_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pair <= 1'b0;
      compare_near <= 1'b0;
      compare_close <= 1'b0;
      compare_older <= 1'b0;
      compare_offset <= '0;
      popped <= 1'b0;
      l_head_seen <= 1'b0;
      r_head_seen <= 1'b0;
    end else begin
      compare_pair <= within_period && flags_agree;
      compare_near <= within_half;
      compare_close <= within_half && !flags_agree;
      compare_older <= l_older;
      compare_offset <= OFFSET_WIDTH'(partner_offset);
      popped <= l_pop || r_pop;
      l_head_seen <= l_head_valid;
      r_head_seen <= r_head_valid;
    end
  end

  assign compare_fresh = !popped && l_head_seen == l_head_valid && r_head_seen == r_head_valid;

  // cycles since each polarization last delivered
  logic [WAIT_WIDTH-1:0] l_quiet;
  logic [WAIT_WIDTH-1:0] r_quiet;
  logic l_expired;
  logic r_expired;
  logic l_stopped;
  logic r_stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_quiet <= '1;
      r_quiet <= '1;
    end else begin
      if (l_valid && !l_flush) begin
        l_quiet <= '0;
      end else if (l_quiet != '1) begin
        l_quiet <= l_quiet + 1'b1;
      end
      if (r_valid && !r_flush) begin
        r_quiet <= '0;
      end else if (r_quiet != '1) begin
        r_quiet <= r_quiet + 1'b1;
      end
    end
  end

  // a lone head goes once the other polarization has delivered nothing for four periods, because an
  // interpolant can reach the combiner up to four sample periods after its stamp at the peak rate
  assign l_expired = r_quiet > window[PERIOD_WIDTH-1:2];
  assign r_expired = l_quiet > window[PERIOD_WIDTH-1:2];

  // three periods, so that a hand-over comes before the lone heads of the new master expire
  assign l_stopped = PERIOD_WIDTH'(l_quiet) > handover_wait;
  assign r_stopped = PERIOD_WIDTH'(r_quiet) > handover_wait;

  // master for the on-time flag
  logic l_faded;
  logic r_faded;
  logic master_l;
  logic handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_faded <= 1'b0;
      r_faded <= 1'b0;
    end else begin
      l_faded <= {l_weight, 2'b0} < {2'b0, r_weight};
      r_faded <= {r_weight, 2'b0} < {2'b0, l_weight};
    end
  end

  assign handover = master_l ? !r_stopped && (l_stopped || l_faded) : !l_stopped && (r_stopped || r_faded);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_l <= 1'b1;
    end else if (handover) begin
      master_l <= !master_l;
    end
  end

  // decision
  logic master_alone;
  logic swap_hold;
  logic emit;
  logic emit_l;
  logic emit_r;
  logic swap_l;
  logic swap_r;
  logic l_remove;
  logic r_remove;
  logic flag_error;

  // in automatic mode a removed head of the master still goes out alone
  assign master_alone = mode == MODE_AUTO;

  always_comb begin
    l_pop = 1'b0;
    r_pop = 1'b0;
    emit_l = 1'b0;
    emit_r = 1'b0;
    swap_l = 1'b0;
    swap_r = 1'b0;
    l_remove = 1'b0;
    r_remove = 1'b0;
    if (paired) begin
      if (l_live && r_live) begin
        if (!compare_fresh) begin
          // wait for the comparison of the new heads
        end else if (compare_pair) begin
          l_pop = 1'b1;
          r_pop = 1'b1;
          emit_l = 1'b1;
          emit_r = 1'b1;
          swap_l = flag_error && !master_l && !swap_hold;
          swap_r = flag_error && master_l && !swap_hold;
        end else if (compare_close) begin
          l_pop = !master_l;
          r_pop = master_l;
          swap_l = flag_error && !master_l && !swap_hold;
          swap_r = flag_error && master_l && !swap_hold;
        end else begin
          l_remove = compare_older;
          r_remove = !compare_older;
        end
      end else if (l_live) begin
        l_remove = l_expired;
      end else if (r_live) begin
        r_remove = r_expired;
      end
      if (l_remove) begin
        l_pop = 1'b1;
        emit_l = master_l && master_alone;
      end
      if (r_remove) begin
        r_pop = 1'b1;
        emit_r = !master_l && master_alone;
      end
    end else if (use_l) begin
      l_pop = l_live;
      emit_l = l_live;
    end else if (use_r) begin
      r_pop = r_live;
      emit_r = r_live;
    end
  end

  assign emit = emit_l || emit_r;

  // no second swap until a close pair succeeds, because interpolants already
  // in flight still carry the old flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_hold <= 1'b0;
    end else if (!paired || (emit_l && emit_r && compare_near)) begin
      swap_hold <= 1'b0;
    end else if (swap_l || swap_r) begin
      swap_hold <= 1'b1;
    end
  end

  // Flag errors are judged from the mean offset over pairs and close heads of the other flag,
  // because single stamps and the timing loops wander too far near a residual of half a sample.
  // The limit of eleven sixteenths of a period leaves room for the wander of the mean there.
  logic judged_event;
  logic signed [ACC_WIDTH-1:0] offset_acc;
  logic signed [OFFSET_WIDTH-1:0] offset_mean;
  logic [OFFSET_WIDTH-1:0] offset_size;
  logic [JUDGED_WIDTH-1:0] judged;

  assign judged_event = (emit_l && emit_r) || (l_live && r_live && compare_fresh && compare_close);
  assign offset_mean = OFFSET_WIDTH'(offset_acc >>> OFFSET_SHIFT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_acc <= '0;
      judged <= '0;
    end else if (!paired || swap_hold || swap_l || swap_r || handover) begin
      offset_acc <= '0;
      judged <= '0;
    end else if (judged_event) begin
      offset_acc <= offset_acc + ACC_WIDTH'(compare_offset) - ACC_WIDTH'(offset_mean);
      if (judged != JUDGED_WIDTH'(JUDGED)) begin
        judged <= judged + 1'b1;
      end
    end
  end

  // the judgement is registered, and waits for a full set of events after each restart of the mean
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_size <= '0;
      flag_error <= 1'b0;
    end else begin
      offset_size <= offset_mean < 0 ? OFFSET_WIDTH'(-offset_mean) : OFFSET_WIDTH'(offset_mean);
      flag_error <= judged == JUDGED_WIDTH'(JUDGED) && offset_size > OFFSET_WIDTH'(offset_limit)
                    && !swap_l && !swap_r;
    end
  end

  // combined sample
  logic signed [SAMPLE_WIDTH:0] sum_i;
  logic signed [SAMPLE_WIDTH:0] sum_q;
  logic signed [SAMPLE_WIDTH-1:0] combined_i;
  logic signed [SAMPLE_WIDTH-1:0] combined_q;

  assign sum_i = (SAMPLE_WIDTH + 1)'(l_head_i) + (SAMPLE_WIDTH + 1)'(r_head_i);
  assign sum_q = (SAMPLE_WIDTH + 1)'(l_head_q) + (SAMPLE_WIDTH + 1)'(r_head_q);

  always_comb begin
    if (emit_l && emit_r) begin
      combined_i = saturate(sum_i);
      combined_q = saturate(sum_q);
    end else if (emit_l) begin
      combined_i = l_head_i;
      combined_q = l_head_q;
    end else begin
      combined_i = r_head_i;
      combined_q = r_head_q;
    end
  end

  function automatic logic signed [SAMPLE_WIDTH-1:0] saturate(input logic signed [SAMPLE_WIDTH:0] value);
    if (value[SAMPLE_WIDTH] != value[SAMPLE_WIDTH-1]) begin
      return {value[SAMPLE_WIDTH], {(SAMPLE_WIDTH - 1) {!value[SAMPLE_WIDTH]}}};
    end
    return value[SAMPLE_WIDTH-1:0];
  endfunction

  // tag counts of the sides in use
  logic [COUNT_WIDTH-1:0] l_tag_count;
  logic [COUNT_WIDTH-1:0] r_tag_count;

  assign l_tag_count = emit_l ? l_head_count : '0;
  assign r_tag_count = emit_r ? r_head_count : '0;

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_swap <= 1'b0;
      r_swap <= 1'b0;
      c_valid <= 1'b0;
      c_i <= '0;
      c_q <= '0;
      c_ontime <= 1'b0;
      c_tag <= '0;
      cap_valid <= 1'b0;
      cap_l_used <= 1'b0;
      cap_l_i <= '0;
      cap_l_q <= '0;
      cap_r_used <= 1'b0;
      cap_r_i <= '0;
      cap_r_q <= '0;
    end else begin
      l_swap <= swap_l;
      r_swap <= swap_r;
      c_valid <= emit;
      cap_valid <= emit;
      if (emit) begin
        c_i <= combined_i;
        c_q <= combined_q;
        c_ontime <= emit_l ? l_head_ontime : r_head_ontime;
        c_tag <= {emit_l, l_tag_count, emit_r, r_tag_count};
        cap_l_used <= emit_l;
        cap_l_i <= emit_l ? l_head_i : '0;
        cap_l_q <= emit_l ? l_head_q : '0;
        cap_r_used <= emit_r;
        cap_r_i <= emit_r ? r_head_i : '0;
        cap_r_q <= emit_r ? r_head_q : '0;
      end
    end
  end

endmodule
