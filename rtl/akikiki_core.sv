module akikiki_core
  import demod_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 lhcp_clk,
  input  logic [PAD_WIDTH-1:0] lhcp_data,
  input  logic                 rhcp_clk,
  input  logic [PAD_WIDTH-1:0] rhcp_data,
  input  logic                 spi_sclk,
  input  logic                 spi_csn,
  input  logic                 spi_mosi,
  output logic                 spi_miso,
  output logic                 out_clk,
  output logic                 out_data,
  output logic [2:0]           out_lock,
  output logic                 out_irq,
  output logic [1:0]           scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // register fields
  logic [1:0] mode;
  logic [9:0] lhcp_delay;
  logic [9:0] rhcp_delay;
  logic [3:0] phase_kp;
  logic [3:0] phase_ki;
  logic [3:0] timing_kp;
  logic [3:0] timing_ki;
  logic [3:0] gain_shift;
  logic [3:0] agc_shift;
  logic capture_arm;
  logic capture_stop;
  logic [4:0] irq_clear;
  logic [4:0] irq_mask;

  // clocks and resets
  logic lhcp_sample_clk;
  logic rhcp_sample_clk;
  logic spi_clk;
  logic core_rst_n;
  logic lhcp_core_rst_n;
  logic rhcp_core_rst_n;
  logic lhcp_sample_rst_n;
  logic rhcp_sample_rst_n;
  logic lhcp_clock_lost;
  logic rhcp_clock_lost;
  logic lhcp_feeding;
  logic rhcp_feeding;
  logic lhcp_soft_reset;
  logic rhcp_soft_reset;

  clock_reset u_clocks (
    .core_clk         (core_clk),
    .lhcp_clk_pad     (lhcp_clk),
    .rhcp_clk_pad     (rhcp_clk),
    .spi_sclk_pad     (spi_sclk),
    .rst_n_pad        (rst_n),
    .test_mode        (test_mode),
    .lhcp_soft_reset  (lhcp_soft_reset),
    .rhcp_soft_reset  (rhcp_soft_reset),
    .mode             (mode),
    .lhcp_clk         (lhcp_sample_clk),
    .rhcp_clk         (rhcp_sample_clk),
    .spi_sclk         (spi_clk),
    .core_rst_n       (core_rst_n),
    .lhcp_core_rst_n  (lhcp_core_rst_n),
    .rhcp_core_rst_n  (rhcp_core_rst_n),
    .lhcp_sample_rst_n(lhcp_sample_rst_n),
    .rhcp_sample_rst_n(rhcp_sample_rst_n),
    .lhcp_clock_lost  (lhcp_clock_lost),
    .rhcp_clock_lost  (rhcp_clock_lost),
    .lhcp_feeding     (lhcp_feeding),
    .rhcp_feeding     (rhcp_feeding)
  );

  // core cycle counter shared by both alignment delays
  logic [CYCLE_WIDTH-1:0] now;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // detector outputs
  logic dec_valid;
  logic dec_bit;
  logic dec_parity;
  logic signed [SAMPLE_WIDTH-1:0] dec_err;
  logic [TAG_WIDTH-1:0] dec_tag;
  logic data_valid;
  logic data_bit;

  // tag fields
  logic dec_l_used;
  logic [COUNT_WIDTH-1:0] dec_l_count;
  logic dec_r_used;
  logic [COUNT_WIDTH-1:0] dec_r_count;

  assign {dec_l_used, dec_l_count, dec_r_used, dec_r_count} = dec_tag;

  // lock flags
  logic [2:0] lock;

  // polarization streams
  logic l_valid;
  logic signed [SAMPLE_WIDTH-1:0] l_i;
  logic signed [SAMPLE_WIDTH-1:0] l_q;
  logic l_ontime;
  logic [COUNT_WIDTH-1:0] l_count;
  logic [STAMP_WIDTH-1:0] l_stamp;
  logic [PERIOD_WIDTH-1:0] l_period;
  logic l_agree_valid;
  logic l_agree;
  logic signed [SAMPLE_WIDTH:0] l_signal_mean;
  logic [WEIGHT_WIDTH-1:0] l_weight;
  logic [PHASE_WIDTH-1:0] l_frequency;
  logic l_swap;
  logic l_fading;
  logic r_valid;
  logic signed [SAMPLE_WIDTH-1:0] r_i;
  logic signed [SAMPLE_WIDTH-1:0] r_q;
  logic r_ontime;
  logic [COUNT_WIDTH-1:0] r_count;
  logic [STAMP_WIDTH-1:0] r_stamp;
  logic [PERIOD_WIDTH-1:0] r_period;
  logic r_agree_valid;
  logic r_agree;
  logic signed [SAMPLE_WIDTH:0] r_signal_mean;
  logic [WEIGHT_WIDTH-1:0] r_weight;
  logic [PHASE_WIDTH-1:0] r_frequency;
  logic r_swap;
  logic r_fading;
  logic l_load;
  logic [WEIGHT_WIDTH-1:0] l_load_weight;
  logic r_load;
  logic [WEIGHT_WIDTH-1:0] r_load_weight;

  // LHCP
  polarization u_lhcp (
    .clk         (core_clk),
    .rst_n       (lhcp_core_rst_n),
    .sample_clk  (lhcp_sample_clk),
    .sample_rst_n(lhcp_sample_rst_n),
    .data_in     (lhcp_data),
    .delay       (lhcp_delay),
    .phase_kp    (phase_kp),
    .phase_ki    (phase_ki),
    .timing_kp   (timing_kp),
    .timing_ki   (timing_ki),
    .gain_shift  (gain_shift),
    .agc_shift   (agc_shift),
    .now         (now),
    .flag_swap   (l_swap),
    .locked      (lock[0]),
    .fading      (l_fading),
    .load        (l_load),
    .load_weight (l_load_weight),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .dec_parity  (dec_parity),
    .dec_err     (dec_err),
    .dec_mine    (dec_l_used),
    .dec_count   (dec_l_count),
    .z_valid     (l_valid),
    .z_i         (l_i),
    .z_q         (l_q),
    .z_ontime    (l_ontime),
    .z_count     (l_count),
    .z_stamp     (l_stamp),
    .z_period    (l_period),
    .agree_valid (l_agree_valid),
    .agree       (l_agree),
    .signal_mean (l_signal_mean),
    .weight      (l_weight),
    .frequency   (l_frequency)
  );

  // RHCP
  polarization u_rhcp (
    .clk         (core_clk),
    .rst_n       (rhcp_core_rst_n),
    .sample_clk  (rhcp_sample_clk),
    .sample_rst_n(rhcp_sample_rst_n),
    .data_in     (rhcp_data),
    .delay       (rhcp_delay),
    .phase_kp    (phase_kp),
    .phase_ki    (phase_ki),
    .timing_kp   (timing_kp),
    .timing_ki   (timing_ki),
    .gain_shift  (gain_shift),
    .agc_shift   (agc_shift),
    .now         (now),
    .flag_swap   (r_swap),
    .locked      (lock[1]),
    .fading      (r_fading),
    .load        (r_load),
    .load_weight (r_load_weight),
    .dec_valid   (dec_valid),
    .dec_bit     (dec_bit),
    .dec_parity  (dec_parity),
    .dec_err     (dec_err),
    .dec_mine    (dec_r_used),
    .dec_count   (dec_r_count),
    .z_valid     (r_valid),
    .z_i         (r_i),
    .z_q         (r_q),
    .z_ontime    (r_ontime),
    .z_count     (r_count),
    .z_stamp     (r_stamp),
    .z_period    (r_period),
    .agree_valid (r_agree_valid),
    .agree       (r_agree),
    .signal_mean (r_signal_mean),
    .weight      (r_weight),
    .frequency   (r_frequency)
  );

  // combiner
  logic c_valid;
  logic signed [SAMPLE_WIDTH-1:0] c_i;
  logic signed [SAMPLE_WIDTH-1:0] c_q;
  logic c_ontime;
  logic [TAG_WIDTH-1:0] c_tag;
  logic cap_valid;
  logic cap_l_used;
  logic signed [SAMPLE_WIDTH-1:0] cap_l_i;
  logic signed [SAMPLE_WIDTH-1:0] cap_l_q;
  logic cap_r_used;
  logic signed [SAMPLE_WIDTH-1:0] cap_r_i;
  logic signed [SAMPLE_WIDTH-1:0] cap_r_q;

  combiner u_combiner (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .mode      (mode),
    .l_feeding (lhcp_feeding),
    .r_feeding (rhcp_feeding),
    .l_valid   (l_valid),
    .l_i       (l_i),
    .l_q       (l_q),
    .l_ontime  (l_ontime),
    .l_count   (l_count),
    .l_stamp   (l_stamp),
    .l_period  (l_period),
    .r_valid   (r_valid),
    .r_i       (r_i),
    .r_q       (r_q),
    .r_ontime  (r_ontime),
    .r_count   (r_count),
    .r_stamp   (r_stamp),
    .r_period  (r_period),
    .l_weight  (l_weight),
    .r_weight  (r_weight),
    .l_locked  (lock[0]),
    .r_locked  (lock[1]),
    .l_fading  (l_fading),
    .r_fading  (r_fading),
    .l_signal_mean(l_signal_mean),
    .r_signal_mean(r_signal_mean),
    .l_load    (l_load),
    .l_load_weight(l_load_weight),
    .r_load    (r_load),
    .r_load_weight(r_load_weight),
    .l_swap    (l_swap),
    .r_swap    (r_swap),
    .c_valid   (c_valid),
    .c_i       (c_i),
    .c_q       (c_q),
    .c_ontime  (c_ontime),
    .c_tag     (c_tag),
    .cap_valid (cap_valid),
    .cap_l_used(cap_l_used),
    .cap_l_i   (cap_l_i),
    .cap_l_q   (cap_l_q),
    .cap_r_used(cap_r_used),
    .cap_r_i   (cap_r_i),
    .cap_r_q   (cap_r_q)
  );

  // detector partition
  trellis u_trellis (
    .core_clk  (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  (),
    .in_valid  (c_valid),
    .in_ontime (c_ontime),
    .in_i      (c_i),
    .in_q      (c_q),
    .in_tag    (c_tag),
    .dec_valid (dec_valid),
    .dec_bit   (dec_bit),
    .dec_parity(dec_parity),
    .dec_err   (dec_err),
    .dec_tag   (dec_tag),
    .out_valid (data_valid),
    .out_bit   (data_bit)
  );

  // capture
  logic capture_rd_req;
  logic [9:0] capture_rd_addr;
  logic capture_rd_ack;
  logic [31:0] capture_rd_data;
  logic capture_rd_busy;
  logic capture_busy;
  logic capture_l_done;
  logic capture_r_done;
  logic capture_l_short;
  logic capture_r_short;
  logic [9:0] capture_l_words;
  logic [9:0] capture_r_words;
  logic capture_done_event;

  capture u_capture (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .arm       (capture_arm),
    .stop      (capture_stop),
    .l_feeding (lhcp_feeding),
    .r_feeding (rhcp_feeding),
    .cap_valid (cap_valid),
    .cap_l_used(cap_l_used),
    .cap_l_i   (cap_l_i),
    .cap_l_q   (cap_l_q),
    .cap_r_used(cap_r_used),
    .cap_r_i   (cap_r_i),
    .cap_r_q   (cap_r_q),
    .rd_req    (capture_rd_req),
    .rd_addr   (capture_rd_addr),
    .rd_ack    (capture_rd_ack),
    .rd_data   (capture_rd_data),
    .rd_busy   (capture_rd_busy),
    .busy      (capture_busy),
    .l_done    (capture_l_done),
    .r_done    (capture_r_done),
    .l_short   (capture_l_short),
    .r_short   (capture_r_short),
    .l_words   (capture_l_words),
    .r_words   (capture_r_words),
    .done_event(capture_done_event)
  );

  // SPI and registers
  logic req_valid;
  logic req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic rsp_valid;
  logic [31:0] rsp_data;
  logic [7:0] rsp_status;

  spi_slave u_spi (
    .spi_sclk  (spi_clk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .rst_n_pad (rst_n),
    .test_mode (test_mode),
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_status(rsp_status)
  );

  logic output_running;
  logic [6:0] output_fill;
  logic overflow_event;
  logic underflow_event;
  logic [4:0] irq_status;

  register_file u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_status     (rsp_status),
    .lhcp_soft_reset(lhcp_soft_reset),
    .rhcp_soft_reset(rhcp_soft_reset),
    .mode           (mode),
    .lhcp_delay     (lhcp_delay),
    .rhcp_delay     (rhcp_delay),
    .phase_kp       (phase_kp),
    .phase_ki       (phase_ki),
    .timing_kp      (timing_kp),
    .timing_ki      (timing_ki),
    .gain_shift     (gain_shift),
    .agc_shift      (agc_shift),
    .capture_arm    (capture_arm),
    .capture_stop   (capture_stop),
    .irq_clear      (irq_clear),
    .irq_mask       (irq_mask),
    .capture_busy   (capture_busy),
    .capture_l_done (capture_l_done),
    .capture_r_done (capture_r_done),
    .capture_l_short(capture_l_short),
    .capture_r_short(capture_r_short),
    .capture_l_words(capture_l_words),
    .capture_r_words(capture_r_words),
    .capture_rd_req (capture_rd_req),
    .capture_rd_addr(capture_rd_addr),
    .capture_rd_ack (capture_rd_ack),
    .capture_rd_data(capture_rd_data),
    .capture_rd_busy(capture_rd_busy),
    .lock           (lock),
    .lhcp_clock_lost(lhcp_clock_lost),
    .rhcp_clock_lost(rhcp_clock_lost),
    .lhcp_feeding   (lhcp_feeding),
    .rhcp_feeding   (rhcp_feeding),
    .output_running (output_running),
    .output_fill    (output_fill),
    .irq_status     (irq_status),
    .lhcp_weight    (l_weight),
    .rhcp_weight    (r_weight),
    .lhcp_frequency (l_frequency),
    .rhcp_frequency (r_frequency)
  );

  // bit output
  bit_output u_bitout (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .in_valid       (data_valid),
    .in_bit         (data_bit),
    .locked         (lock[2]),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .fill           (output_fill),
    .running        (output_running),
    .overflow_event (overflow_event),
    .underflow_event(underflow_event)
  );

  // lock and interrupt
  lock_irq u_lock (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .dec_valid      (dec_valid),
    .dec_err        (dec_err),
    .dec_l_used     (dec_l_used),
    .dec_r_used     (dec_r_used),
    .l_agree_valid  (l_agree_valid),
    .l_agree        (l_agree),
    .l_feeding      (lhcp_feeding),
    .r_agree_valid  (r_agree_valid),
    .r_agree        (r_agree),
    .r_feeding      (rhcp_feeding),
    .lock           (lock),
    .capture_done   (capture_done_event),
    .overflow       (overflow_event),
    .underflow      (underflow_event),
    .l_clock_lost   (lhcp_clock_lost),
    .r_clock_lost   (rhcp_clock_lost),
    .irq_clear      (irq_clear),
    .irq_mask       (irq_mask),
    .irq_status     (irq_status),
    .irq            (out_irq)
  );

  assign out_lock = lock;

endmodule
