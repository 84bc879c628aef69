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
  input  logic                           l_locked,
  input  logic                           r_locked,
  input  logic signed [SAMPLE_WIDTH:0]   l_signal_mean,
  input  logic signed [SAMPLE_WIDTH:0]   r_signal_mean,
  output logic                           l_fading,
  output logic                           r_fading,
  output logic                           l_load,
  output logic [WEIGHT_WIDTH-1:0]        l_load_weight,
  output logic                           r_load,
  output logic [WEIGHT_WIDTH-1:0]        r_load_weight,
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
  localparam int OFFSET_WIDTH = PERIOD_WIDTH + 2;
  localparam int DEVIATION_WIDTH = OFFSET_WIDTH + 1;
  localparam int BLOCK_SHIFT = 5;
  localparam int SUM_WIDTH = DEVIATION_WIDTH + BLOCK_SHIFT + 1;
  localparam int HOLD_EVENTS = 16;
  localparam int HOLD_WIDTH = $clog2(HOLD_EVENTS + 1);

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
  logic l_backlog;
  logic r_backlog;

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
    .head_data (l_head),
    .backlog   (l_backlog)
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
    .head_data (r_head),
    .backlog   (r_backlog)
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
  logic [PERIOD_WIDTH-1:0] far_limit;
  logic [PERIOD_WIDTH-1:0] near_limit;
  logic [PERIOD_WIDTH-1:0] learned_limit;
  logic [PERIOD_WIDTH-1:0] steady_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_period_held <= PERIOD_RESET;
      r_period_held <= PERIOD_RESET;
      window <= PERIOD_RESET;
      handover_wait <= PERIOD_RESET;
      far_limit <= PERIOD_RESET;
      near_limit <= PERIOD_RESET;
      learned_limit <= PERIOD_RESET;
      steady_limit <= PERIOD_RESET;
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
      far_limit <= (window >> 1) + (window >> 3);
      near_limit <= (window >> 1) + (window >> 4);
      learned_limit <= window >> 2;
      steady_limit <= window >> 3;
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
      compare_close <= 1'b0;
      compare_older <= 1'b0;
      compare_offset <= '0;
      popped <= 1'b0;
      l_head_seen <= 1'b0;
      r_head_seen <= 1'b0;
    end else begin
      compare_pair <= within_period && flags_agree;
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
  logic l_half;
  logic r_half;
  logic l_faded;
  logic r_faded;
  logic l_weak;
  logic r_weak;
  logic master_l;
  logic other_joined;
  logic other_stopped;
  logic other_locked;
  logic other_faded;
  logic master_locked;
  logic handover;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_half <= 1'b0;
      r_half <= 1'b0;
      l_faded <= 1'b0;
      r_faded <= 1'b0;
    end else begin
      l_half <= {l_weight, 1'b0} < {1'b0, r_weight};
      r_half <= {r_weight, 1'b0} < {1'b0, l_weight};
      l_faded <= {l_weight, 2'b0} < {2'b0, r_weight};
      r_faded <= {r_weight, 2'b0} < {2'b0, l_weight};
    end
  end

  // The role passes only to a locked polarization: from a master without lock, below a quarter of
  // the other's weight, or below half of it to a joined polarization, whose flags already agree
  // with the stream, so that the stream keeps its flag phase.
  assign l_weak = r_locked && (!l_locked || l_faded || (l_half && other_joined));
  assign r_weak = l_locked && (!r_locked || r_faded || (r_half && other_joined));
  assign handover = master_l ? !r_stopped && (l_stopped || l_weak) : !l_stopped && (r_stopped || r_weak);
  assign other_stopped = master_l ? r_stopped : l_stopped;
  assign other_locked = master_l ? r_locked : l_locked;
  assign other_faded = master_l ? r_faded : l_faded;
  assign master_locked = master_l ? l_locked : r_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_l <= 1'b1;
    end else if (handover) begin
      master_l <= !master_l;
    end
  end

  // decision
  logic master_alone;
  logic emit;
  logic emit_l;
  logic emit_r;
  logic swap_l;
  logic swap_r;
  logic l_remove;
  logic r_remove;
  logic flag_error;
  logic master_backlog;

  // A master that falls behind sends its heads alone and drops the other's, two heads a cycle,
  // because a decision that removes one head every two cycles cannot keep up with two
  // polarizations at the peak rate while their heads do not pair.
  assign master_backlog = master_l ? l_backlog : r_backlog;

  // in automatic mode a removed head of the master still goes out alone
  assign master_alone = mode == MODE_AUTO;

  always_comb begin
    l_pop = 1'b0;
    r_pop = 1'b0;
    emit_l = 1'b0;
    emit_r = 1'b0;
    l_remove = 1'b0;
    r_remove = 1'b0;
    if (paired) begin
      if (master_backlog) begin
        l_pop = l_live;
        r_pop = r_live;
        emit_l = master_l && l_live && master_alone;
        emit_r = !master_l && r_live && master_alone;
      end else if (l_live && r_live) begin
        if (!compare_fresh) begin
          // wait for the comparison of the new heads
        end else if (compare_pair) begin
          l_pop = 1'b1;
          r_pop = 1'b1;
          emit_l = 1'b1;
          emit_r = 1'b1;
        end else if (compare_close) begin
          l_pop = !master_l;
          r_pop = master_l;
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
  assign swap_l = flag_error && !master_l;
  assign swap_r = flag_error && master_l;

  // Flag judgement. The other polarization's partner offsets are judged in blocks of 32 events
  // against the residual, the offset that its interpolants of the master's flag keep once both
  // timing loops settle. The residual is learned from steady blocks and kept through restarts,
  // refills and clock losses, because near half a sample of residual the stamps alone cannot tell
  // right flags from wrong ones.
  logic judged_event;
  logic [HOLD_WIDTH-1:0] hold_count;
  logic restart;
  logic signed [OFFSET_WIDTH-1:0] residual;
  logic learned;
  logic signed [DEVIATION_WIDTH-1:0] residual_difference;
  logic event_seen;
  logic signed [OFFSET_WIDTH-1:0] event_offset;
  logic [DEVIATION_WIDTH-1:0] event_deviation;
  logic signed [SUM_WIDTH-1:0] offset_sum;
  logic [SUM_WIDTH-1:0] deviation_sum;
  logic signed [SUM_WIDTH-1:0] offset_total;
  logic [SUM_WIDTH-1:0] deviation_total;
  logic [BLOCK_SHIFT-1:0] block_count;
  logic block_done;
  logic signed [OFFSET_WIDTH-1:0] block_mean;
  logic [DEVIATION_WIDTH-1:0] block_deviation;

  assign judged_event = (emit_l && emit_r) || (l_live && r_live && compare_fresh && compare_close);
  assign restart = !paired || mode_change || other_stopped || hold_count != '0 || flag_error;
  assign residual_difference = DEVIATION_WIDTH'(compare_offset) - DEVIATION_WIDTH'(residual);
  assign offset_total = offset_sum + SUM_WIDTH'(event_offset);
  assign deviation_total = deviation_sum + SUM_WIDTH'(event_deviation);

  // events after a swap still carry the old flags from the interpolants in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (flag_error) begin
      hold_count <= HOLD_WIDTH'(HOLD_EVENTS);
    end else if (!paired) begin
      hold_count <= '0;
    end else if (judged_event && hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen <= 1'b0;
      event_offset <= '0;
      event_deviation <= '0;
    end else begin
      event_seen <= judged_event && !restart;
      event_offset <= compare_offset;
      event_deviation <= residual_difference < 0 ? DEVIATION_WIDTH'(-residual_difference) : DEVIATION_WIDTH'(residual_difference);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_sum <= '0;
      deviation_sum <= '0;
      block_count <= '0;
      block_done <= 1'b0;
      block_mean <= '0;
      block_deviation <= '0;
    end else if (restart) begin
      offset_sum <= '0;
      deviation_sum <= '0;
      block_count <= '0;
      block_done <= 1'b0;
    end else begin
      block_done <= event_seen && block_count == '1;
      if (event_seen) begin
        block_count <= block_count + 1'b1;
        if (block_count == '1) begin
          offset_sum <= '0;
          deviation_sum <= '0;
          block_mean <= OFFSET_WIDTH'(offset_total >>> BLOCK_SHIFT);
          block_deviation <= DEVIATION_WIDTH'(deviation_total >> BLOCK_SHIFT);
        end else begin
          offset_sum <= offset_total;
          deviation_sum <= deviation_total;
        end
      end
    end
  end

  // verdict of each block
  logic signed [OFFSET_WIDTH-1:0] previous_mean;
  logic previous_valid;
  logic signed [OFFSET_WIDTH:0] mean_change;
  logic signed [OFFSET_WIDTH:0] residual_change;
  logic signed [OFFSET_WIDTH:0] steady_bound;
  logic signed [OFFSET_WIDTH-1:0] residual_bound;
  logic steady;
  logic far;
  logic near;
  logic plausible;
  logic [3:0] trust;
  logic swapped;

  assign mean_change = (OFFSET_WIDTH + 1)'(block_mean) - (OFFSET_WIDTH + 1)'(previous_mean);
  assign residual_change = (OFFSET_WIDTH + 1)'(block_mean) - (OFFSET_WIDTH + 1)'(residual);
  assign steady_bound = $signed({3'b000, steady_limit});
  assign residual_bound = $signed({2'b00, near_limit});
  assign steady = previous_valid && mean_change <= steady_bound && mean_change >= -steady_bound;
  assign far = block_deviation > DEVIATION_WIDTH'(far_limit);
  assign near = block_deviation <= DEVIATION_WIDTH'(learned ? learned_limit : near_limit);
  assign plausible = block_mean <= residual_bound && block_mean >= -residual_bound;

  // A far block swaps the flags, except while no residual is learned and the block's offset can
  // itself be a residual, and except after a swap that the timing loop has undone, which shows
  // that the residual has moved. Both then learn the residual again. Without lock the stamps
  // wander with the timing loop, so nothing is learned and a swap is sent only where no residual
  // could explain the offset, or once, on a steady block against a learned residual while the
  // polarization is not faded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_mean <= '0;
      previous_valid <= 1'b0;
      residual <= '0;
      learned <= 1'b0;
      trust <= '0;
      swapped <= 1'b0;
      other_joined <= 1'b0;
      flag_error <= 1'b0;
    end else if (restart) begin
      previous_valid <= 1'b0;
      trust <= '0;
      flag_error <= 1'b0;
      if (!paired || mode_change || other_stopped) begin
        other_joined <= 1'b0;
        swapped <= 1'b0;
      end
    end else if (block_done) begin
      previous_mean <= block_mean;
      previous_valid <= 1'b1;
      if (far && other_locked && plausible && (!learned || swapped)) begin
        other_joined <= 1'b0;
        trust <= '0;
        residual <= block_mean;
        learned <= 1'b0;
      end else if (far && (other_locked || (!learned && !plausible) || (learned && steady && !swapped && !other_faded))) begin
        other_joined <= 1'b0;
        trust <= '0;
        flag_error <= 1'b1;
        swapped <= 1'b1;
      end else if (near && steady && other_locked) begin
        other_joined <= 1'b1;
        if (trust != '1) begin
          trust <= trust + 1'b1;
        end else begin
          learned <= 1'b1;
          swapped <= 1'b0;
        end
        if (learned) begin
          residual <= residual + OFFSET_WIDTH'(residual_change >>> 2);
        end else begin
          residual <= block_mean;
        end
      end else if (steady && other_locked && plausible && !near) begin
        other_joined <= 1'b0;
        trust <= '0;
        residual <= block_mean;
        learned <= 1'b0;
      end else begin
        trust <= '0;
      end
    end
  end

  // The other polarization is summed while it is joined and locked, so that one that fades to
  // noise leaves the sum once its lock falls, and its weight decays meanwhile. While the master
  // has no lock the other is summed as well, so that a clean polarization can lock on decisions
  // of the sum and take the role from a faded master.
  logic other_summed;
  logic other_fading;

  // While the master is locked, a polarization whose signal goes while the other's holds leaves
  // the sum at once, the master too, because its noise would outweigh the other's signal before
  // its lock flag falls.
  logic l_collapsing;
  logic r_collapsing;
  logic master_collapsing;
  logic other_collapsing;
  logic exclude_master;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l_collapsing <= 1'b0;
      r_collapsing <= 1'b0;
    end else begin
      l_collapsing <= $signed({l_signal_mean, 1'b0}) < $signed({r_signal_mean[SAMPLE_WIDTH], r_signal_mean});
      r_collapsing <= $signed({r_signal_mean, 1'b0}) < $signed({l_signal_mean[SAMPLE_WIDTH], l_signal_mean});
    end
  end

  assign master_collapsing = master_l ? l_collapsing : r_collapsing;
  assign other_collapsing = master_l ? r_collapsing : l_collapsing;
  assign exclude_master = master_locked && master_collapsing && !other_collapsing && other_joined && other_locked;

  assign other_summed = (other_joined && other_locked && !(other_collapsing && !master_collapsing)) || !master_locked;
  assign other_fading = other_joined && !other_summed;
  assign l_fading = master_l ? exclude_master : other_fading;
  assign r_fading = master_l ? other_fading : exclude_master;

  // A polarization that enters the sum beside a locked master with less than a quarter of its
  // weight, as after a fade, would gain weight only as fast as the noise allows, so both weights
  // are set to half the master's, which keeps the level of the sum. One that leaves the sum by
  // its collapse passes half its weight to the other, so that the level does not step down.
  logic other_dropped;
  logic summed_previous;
  logic dropped_previous;
  logic excluded_previous;
  logic master_previous;
  logic split;
  logic to_master;
  logic to_other;
  logic [WEIGHT_WIDTH-1:0] master_weight;
  logic [WEIGHT_WIDTH-1:0] other_weight;
  logic [WEIGHT_WIDTH:0] master_gain;
  logic [WEIGHT_WIDTH:0] other_gain;
  logic [WEIGHT_WIDTH-1:0] master_next;
  logic [WEIGHT_WIDTH-1:0] other_next;

  assign other_dropped = master_locked && other_joined && other_locked && other_collapsing && !master_collapsing;
  assign split = other_summed && !summed_previous && other_faded && master_locked && master_l == master_previous;
  assign to_master = other_dropped && !dropped_previous && master_l == master_previous;
  assign to_other = exclude_master && !excluded_previous && master_l == master_previous;

  assign master_weight = master_l ? l_weight : r_weight;
  assign other_weight = master_l ? r_weight : l_weight;
  assign master_gain = {1'b0, master_weight} + {2'b00, other_weight[WEIGHT_WIDTH-1:1]};
  assign other_gain = {1'b0, other_weight} + {2'b00, master_weight[WEIGHT_WIDTH-1:1]};
  assign master_next = split ? master_weight >> 1 : master_gain[WEIGHT_WIDTH] ? '1 : master_gain[WEIGHT_WIDTH-1:0];
  assign other_next = split ? master_weight >> 1 : other_gain[WEIGHT_WIDTH] ? '1 : other_gain[WEIGHT_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      summed_previous <= 1'b0;
      dropped_previous <= 1'b0;
      excluded_previous <= 1'b0;
      master_previous <= 1'b1;
      l_load <= 1'b0;
      r_load <= 1'b0;
      l_load_weight <= '0;
      r_load_weight <= '0;
    end else begin
      summed_previous <= other_summed;
      dropped_previous <= other_dropped;
      excluded_previous <= exclude_master;
      master_previous <= master_l;
      l_load <= split || (master_l ? to_master : to_other);
      r_load <= split || (master_l ? to_other : to_master);
      l_load_weight <= master_l ? master_next : other_next;
      r_load_weight <= master_l ? other_next : master_next;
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
    if (emit_l && emit_r && exclude_master) begin
      combined_i = master_l ? r_head_i : l_head_i;
      combined_q = master_l ? r_head_q : l_head_q;
    end else if (emit_l && emit_r && other_summed) begin
      combined_i = saturate(sum_i);
      combined_q = saturate(sum_q);
    end else if (emit_l && (master_l || !emit_r)) begin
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
