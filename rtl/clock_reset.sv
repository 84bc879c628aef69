module clock_reset
  import demod_pkg::*;
(
  input  logic core_clk,
  input  logic lhcp_clk_pad,
  input  logic rhcp_clk_pad,
  input  logic spi_sclk_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic lhcp_soft_reset,
  input  logic rhcp_soft_reset,
  input  logic [1:0] mode,
  output logic lhcp_clk,
  output logic rhcp_clk,
  output logic spi_sclk,
  output logic core_rst_n,
  output logic lhcp_core_rst_n,
  output logic rhcp_core_rst_n,
  output logic lhcp_sample_rst_n,
  output logic rhcp_sample_rst_n,
  output logic lhcp_clock_lost,
  output logic rhcp_clock_lost,
  output logic lhcp_feeding,
  output logic rhcp_feeding
);

  // cycles without an edge before a clock is lost
  localparam int LOSS_CYCLES = 64;
  // gap that restarts the count of a returning clock
  localparam int GAP_CYCLES = 32;
  // cycles of clean edges before a clock is present again
  localparam int RETURN_CYCLES = 64;

  // test clock muxes
  clock_mux u_lhcp_clk_mux (
    .clk_func(lhcp_clk_pad),
    .clk_test(core_clk),
    .select  (test_mode),
    .clk_out (lhcp_clk)
  );

  clock_mux u_rhcp_clk_mux (
    .clk_func(rhcp_clk_pad),
    .clk_test(core_clk),
    .select  (test_mode),
    .clk_out (rhcp_clk)
  );

  clock_mux u_spi_clk_mux (
    .clk_func(spi_sclk_pad),
    .clk_test(core_clk),
    .select  (test_mode),
    .clk_out (spi_sclk)
  );

  // chip reset
  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // clock-loss monitors
  // The pad clocks are sampled as data, not through the test muxes, and the
  // monitors are reset by rst_n alone so that they see a lost clock return.
  logic [1:0] clock_sampled;
  logic [1:0] clock_previous;
  logic [1:0] clock_edge;
  logic [6:0] gap_count [2];
  logic [6:0] run_count [2];
  logic [1:0] clock_lost;

  sync_cell u_lhcp_clock_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (lhcp_clk_pad),
    .q    (clock_sampled[0])
  );

  sync_cell u_rhcp_clock_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (rhcp_clk_pad),
    .q    (clock_sampled[1])
  );

  assign clock_edge = clock_sampled ^ clock_previous;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_previous <= '0;
      clock_lost <= '0;
      for (int p = 0; p < 2; p++) begin
        gap_count[p] <= '0;
        run_count[p] <= '0;
      end
    end else begin
      clock_previous <= clock_sampled;
      for (int p = 0; p < 2; p++) begin
        if (clock_edge[p]) begin
          gap_count[p] <= '0;
        end else if (gap_count[p] != 7'(LOSS_CYCLES)) begin
          gap_count[p] <= gap_count[p] + 7'd1;
        end

        if (gap_count[p] >= 7'(GAP_CYCLES) || !clock_lost[p]) begin
          run_count[p] <= '0;
        end else if (run_count[p] != 7'(RETURN_CYCLES)) begin
          run_count[p] <= run_count[p] + 7'd1;
        end

        if (gap_count[p] == 7'(LOSS_CYCLES - 1) && !clock_edge[p]) begin
          clock_lost[p] <= 1'b1;
        end else if (run_count[p] == 7'(RETURN_CYCLES - 1) && gap_count[p] < 7'(GAP_CYCLES)) begin
          clock_lost[p] <= 1'b0;
        end
      end
    end
  end

  assign lhcp_clock_lost = clock_lost[0];
  assign rhcp_clock_lost = clock_lost[1];

  // polarization resets
  logic [1:0] polarization_run;
  logic [1:0] polarization_next;
  logic [1:0] feeding;

  assign polarization_next[0] = !lhcp_soft_reset && !clock_lost[0];
  assign polarization_next[1] = !rhcp_soft_reset && !clock_lost[1];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      polarization_run <= '0;
      feeding <= '0;
    end else begin
      polarization_run <= polarization_next;
      feeding[0] <= polarization_next[0] && mode != MODE_RHCP;
      feeding[1] <= polarization_next[1] && mode != MODE_LHCP;
    end
  end

  reset_mux u_lhcp_reset_mux (
    .rst_n_func(polarization_run[0]),
    .rst_n_test(rst_n_pad),
    .select    (test_mode),
    .rst_n_out (lhcp_core_rst_n)
  );

  reset_mux u_rhcp_reset_mux (
    .rst_n_func(polarization_run[1]),
    .rst_n_test(rst_n_pad),
    .select    (test_mode),
    .rst_n_out (rhcp_core_rst_n)
  );

  assign lhcp_feeding = feeding[0];
  assign rhcp_feeding = feeding[1];

  reset_sync u_lhcp_sample_reset (
    .clk      (lhcp_clk),
    .rst_n_in (lhcp_core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(lhcp_sample_rst_n)
  );

  reset_sync u_rhcp_sample_reset (
    .clk      (rhcp_clk),
    .rst_n_in (rhcp_core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rhcp_sample_rst_n)
  );

endmodule
