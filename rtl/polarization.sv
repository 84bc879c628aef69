module polarization
  import demod_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           sample_clk,
  input  logic                           sample_rst_n,
  input  logic [PAD_WIDTH-1:0]           data_in,

  input  logic [9:0]                     delay,
  input  logic [3:0]                     phase_kp,
  input  logic [3:0]                     phase_ki,
  input  logic [3:0]                     timing_kp,
  input  logic [3:0]                     timing_ki,
  input  logic [3:0]                     gain_shift,
  input  logic [3:0]                     agc_shift,
  input  logic [CYCLE_WIDTH-1:0]         now,
  input  logic                           flag_swap,
  input  logic                           locked,
  input  logic                           fading,
  input  logic                           load,
  input  logic [WEIGHT_WIDTH-1:0]        load_weight,

  input  logic                           dec_valid,
  input  logic                           dec_bit,
  input  logic                           dec_parity,
  input  logic signed [SAMPLE_WIDTH-1:0] dec_err,
  input  logic                           dec_mine,
  input  logic [COUNT_WIDTH-1:0]         dec_count,

  output logic                           z_valid,
  output logic signed [SAMPLE_WIDTH-1:0] z_i,
  output logic signed [SAMPLE_WIDTH-1:0] z_q,
  output logic                           z_ontime,
  output logic [COUNT_WIDTH-1:0]         z_count,
  output logic [STAMP_WIDTH-1:0]         z_stamp,
  output logic [PERIOD_WIDTH-1:0]        z_period,
  output logic                           agree_valid,
  output logic                           agree,
  output logic signed [SAMPLE_WIDTH:0]   signal_mean,
  output logic [WEIGHT_WIDTH-1:0]        weight,
  output logic signed [PHASE_WIDTH-1:0]  frequency
);

  // front end

  logic                        pop_ready;
  logic                        word_valid;
  logic [PAD_WIDTH-1:0]        word_i;
  logic [PAD_WIDTH-1:0]        word_q;
  logic                        agc_valid;
  logic signed [AGC_WIDTH-1:0] agc_i;
  logic signed [AGC_WIDTH-1:0] agc_q;

  sample_capture u_capture_in (
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .data_in      (data_in),
    .clk          (clk),
    .rst_n        (rst_n),
    .pop_ready    (pop_ready),
    .word_valid   (word_valid),
    .word_i       (word_i),
    .word_q       (word_q)
  );

  dc_agc u_dc_agc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (word_valid),
    .in_i      (word_i),
    .in_q      (word_q),
    .in_ready  (pop_ready),
    .agc_shift (agc_shift),
    .out_valid (agc_valid),
    .out_i     (agc_i),
    .out_q     (agc_q)
  );

  // alignment delay and interpolator

  logic                        delayed_valid;
  logic signed [AGC_WIDTH-1:0] delayed_i;
  logic signed [AGC_WIDTH-1:0] delayed_q;
  logic [STAMP_WIDTH-1:0]      delayed_stamp;
  logic [PERIOD_WIDTH-1:0]     delayed_period;

  align_delay u_delay (
    .clk        (clk),
    .rst_n      (rst_n),
    .delay      (delay),
    .now        (now),
    .in_valid   (agc_valid),
    .in_i       (agc_i),
    .in_q       (agc_q),
    .out_valid  (delayed_valid),
    .out_i      (delayed_i),
    .out_q      (delayed_q),
    .out_stamp  (delayed_stamp),
    .out_period (delayed_period)
  );

  assign z_period = delayed_period;

  logic                           interp_valid;
  logic signed [SAMPLE_WIDTH-1:0] interp_i;
  logic signed [SAMPLE_WIDTH-1:0] interp_q;
  logic                           interp_ontime;
  logic [COUNT_WIDTH-1:0]         interp_count;
  logic [STAMP_WIDTH-1:0]         interp_stamp;
  logic signed [10:0]             adj;

  interpolator u_interp (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (delayed_valid),
    .in_i       (delayed_i),
    .in_q       (delayed_q),
    .in_stamp   (delayed_stamp),
    .in_period  (delayed_period),
    .adj        (adj),
    .flag_swap  (flag_swap),
    .out_valid  (interp_valid),
    .out_i      (interp_i),
    .out_q      (interp_q),
    .out_ontime (interp_ontime),
    .out_count  (interp_count),
    .out_stamp  (interp_stamp)
  );

  // carrier and gain tracking

  logic                           phase_valid;
  logic signed [SAMPLE_WIDTH-1:0] phase_error;
  logic                           gain_valid;
  logic signed [23:0]             gain_error;
  logic                           xd_valid;
  logic signed [SAMPLE_WIDTH-1:0] xd_i;
  logic signed [SAMPLE_WIDTH-1:0] xd_q;
  logic                           xd_ontime;
  logic [COUNT_WIDTH-1:0]         xd_count;
  logic [STAMP_WIDTH-1:0]         xd_stamp;

  derotator u_derot (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (interp_valid),
    .in_i        (interp_i),
    .in_q        (interp_q),
    .in_ontime   (interp_ontime),
    .in_count    (interp_count),
    .in_stamp    (interp_stamp),
    .phase_valid (phase_valid),
    .phase_error (phase_error),
    .phase_kp    (phase_kp),
    .phase_ki    (phase_ki),
    .out_valid   (xd_valid),
    .out_i       (xd_i),
    .out_q       (xd_q),
    .out_ontime  (xd_ontime),
    .out_count   (xd_count),
    .out_stamp   (xd_stamp),
    .frequency   (frequency)
  );

  gain_tracker u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (xd_valid),
    .in_i       (xd_i),
    .in_q       (xd_q),
    .in_ontime  (xd_ontime),
    .in_count   (xd_count),
    .in_stamp   (xd_stamp),
    .gain_valid (gain_valid),
    .gain_error (gain_error),
    .fading     (fading),
    .load       (load),
    .load_weight(load_weight),
    .gain_shift (gain_shift),
    .out_valid  (z_valid),
    .out_i      (z_i),
    .out_q      (z_q),
    .out_ontime (z_ontime),
    .out_count  (z_count),
    .out_stamp  (z_stamp),
    .weight     (weight)
  );

  error_detector u_errdet (
    .clk           (clk),
    .rst_n         (rst_n),
    .interp_valid  (interp_valid),
    .interp_i      (interp_i),
    .interp_q      (interp_q),
    .interp_ontime (interp_ontime),
    .xd_valid      (xd_valid),
    .xd_i          (xd_i),
    .xd_q          (xd_q),
    .xd_ontime     (xd_ontime),
    .xd_count      (xd_count),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_parity    (dec_parity),
    .dec_err       (dec_err),
    .dec_mine      (dec_mine),
    .dec_count     (dec_count),
    .locked        (locked),
    .timing_kp     (timing_kp),
    .timing_ki     (timing_ki),
    .phase_valid   (phase_valid),
    .phase_error   (phase_error),
    .gain_valid    (gain_valid),
    .gain_error    (gain_error),
    .adj           (adj),
    .agree_valid   (agree_valid),
    .agree         (agree),
    .signal_mean   (signal_mean)
  );

endmodule
