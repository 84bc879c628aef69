module align_delay
  import demod_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [9:0]                    delay,
  input  logic [CYCLE_WIDTH-1:0]        now,
  input  logic                          in_valid,
  input  logic signed [AGC_WIDTH-1:0]   in_i,
  input  logic signed [AGC_WIDTH-1:0]   in_q,
  output logic                          out_valid,
  output logic signed [AGC_WIDTH-1:0]   out_i,
  output logic signed [AGC_WIDTH-1:0]   out_q,
  output logic [STAMP_WIDTH-1:0]        out_stamp,
  output logic [PERIOD_WIDTH-1:0]       out_period
);

  localparam int WORD_WIDTH = 2 * AGC_WIDTH;
  localparam logic [STAMP_WIDTH-1:0] PERIOD_RESET = STAMP_WIDTH'(47) << 8;

  // delay setting, taken at a pair boundary
  logic                       odd_sample;
  logic [9:0]                 active_delay;
  logic [9:0]                 fill_count;
  logic                       filled;
  logic                       delay_change;
  logic [9:0]                 delay_now;
  logic                       emit_now;
  logic                       bypass_now;
  logic [WORD_WIDTH-1:0]      previous;
  logic [WORD_WIDTH-1:0]      shifted;

  assign delay_change = !odd_sample && delay != active_delay;
  assign delay_now = delay_change ? delay : active_delay;
  assign emit_now = delay_change ? delay == 10'd0 : filled || fill_count == active_delay;
  assign bypass_now = delay_now[9:1] == '0;
  assign shifted = delay_now[0] ? previous : {in_i, in_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sample <= 1'b0;
      active_delay <= '0;
      fill_count <= '0;
      filled <= 1'b0;
      previous <= '0;
    end else if (in_valid) begin
      odd_sample <= !odd_sample;
      active_delay <= delay_now;
      filled <= emit_now;
      fill_count <= delay_change ? 10'd1 : fill_count + 10'd1;
      previous <= {in_i, in_q};
    end
  end

  // bank access: the pair is written after its odd sample, the delayed pair read after its even sample
  logic [SRAM_ADDR_WIDTH-1:0] write_pair;
  logic                       bank_enable;
  logic                       bank_write;
  logic [SRAM_ADDR_WIDTH-1:0] bank_addr;
  logic [WORD_WIDTH-1:0]      fresh;
  logic [WORD_WIDTH-1:0]      held;
  logic [WORD_WIDTH-1:0]      even_data;
  logic [WORD_WIDTH-1:0]      odd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair <= '0;
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      bank_addr <= '0;
      fresh <= '0;
    end else begin
      bank_enable <= in_valid && !bypass_now;
      if (in_valid) begin
        bank_write <= odd_sample;
        bank_addr <= odd_sample ? write_pair : write_pair - delay_now[9:1];
        fresh <= shifted;
        if (odd_sample) begin
          write_pair <= write_pair + 1'b1;
        end
      end
    end
  end

  sram_512x32 u_bank_even (
    .clk    (clk),
    .enable (bank_enable),
    .write  (bank_write),
    .addr   (bank_addr),
    .wdata  (held),
    .rdata  (even_data)
  );

  sram_512x32 u_bank_odd (
    .clk    (clk),
    .enable (bank_enable),
    .write  (bank_write),
    .addr   (bank_addr),
    .wdata  (fresh),
    .rdata  (odd_data)
  );

  // sample pipeline
  // held keeps each sample for two more cycles. It is the even word while its pair is written,
  // and the output of a delay of 0 or 1, which bypasses the banks.
  logic       taken_1;
  logic [2:0] emit;
  logic [2:0] even;
  logic [2:0] bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_1 <= 1'b0;
      emit <= '0;
      even <= '0;
      bypass <= '0;
      held <= '0;
    end else begin
      taken_1 <= in_valid;
      emit <= {emit[1:0], in_valid && emit_now};
      even <= {even[1:0], !odd_sample};
      bypass <= {bypass[1:0], bypass_now};
      if (taken_1) begin
        held <= fresh;
      end
    end
  end

  // time stamp filter
  logic [STAMP_WIDTH-1:0]        stamp;
  logic [STAMP_WIDTH-1:0]        period_acc;
  logic [STAMP_WIDTH-1:0]        predicted;
  logic                          stamped;
  logic                          jumped;
  logic [STAMP_WIDTH-1:0]        now_stamp;
  logic signed [STAMP_WIDTH-1:0] stamp_error;
  logic                          stamp_jump;
  logic [STAMP_WIDTH-1:0]        interval;
  logic                          relearn;

  assign now_stamp = {now, 4'b0};
  assign stamp_error = now_stamp - predicted;
  assign stamp_jump = stamp_error > 24'sd128 || stamp_error < -24'sd128 || !stamped;

  // The period is loaded only from two jumps in a row, because the interval after a single jump
  // can span a gap in the stream (a delay refill or a stopped clock) rather than one sample.
  assign interval = now_stamp - stamp;
  assign relearn = jumped && interval[STAMP_WIDTH-1:STAMP_WIDTH-8] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
      period_acc <= PERIOD_RESET;
      predicted <= '0;
      stamped <= 1'b0;
      jumped <= 1'b0;
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      predicted <= stamp + STAMP_WIDTH'(period_acc[STAMP_WIDTH-1:8]);
      out_valid <= emit[2];
      if (emit[2]) begin
        stamped <= 1'b1;
        jumped <= stamp_jump;
        if (stamp_jump) begin
          stamp <= now_stamp;
          if (relearn) begin
            period_acc <= {interval[STAMP_WIDTH-9:0], 8'b0};
          end
        end else begin
          stamp <= predicted + STAMP_WIDTH'(stamp_error >>> 3);
          period_acc <= period_acc + stamp_error;
        end
        if (bypass[2]) begin
          {out_i, out_q} <= held;
        end else if (even[2]) begin
          {out_i, out_q} <= even_data;
        end else begin
          {out_i, out_q} <= odd_data;
        end
      end
    end
  end

  assign out_stamp = stamp;
  assign out_period = period_acc[STAMP_WIDTH-1:8];

endmodule
