module akikiki (
  input  logic [9:0] lhcp_data,
  input  logic       lhcp_clk,
  input  logic [9:0] rhcp_data,
  input  logic       rhcp_clk,
  input  logic       spi_sclk,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       out_clk,
  output logic       out_data,
  output logic [2:0] out_lock,
  output logic       out_irq,
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic [1:0] scan_out
);

  // core side of the pads
  logic [9:0] lhcp_data_core;
  logic       lhcp_clk_core;
  logic [9:0] rhcp_data_core;
  logic       rhcp_clk_core;
  logic       spi_sclk_core;
  logic       spi_csn_core;
  logic       spi_mosi_core;
  logic       spi_miso_core;
  logic       out_clk_core;
  logic       out_data_core;
  logic [2:0] out_lock_core;
  logic       out_irq_core;
  logic       core_clk_core;
  logic       rst_n_core;
  logic       scan_en_core;
  logic       test_mode_core;
  logic [1:0] scan_out_core;

  pad_ring u_pads (
    .lhcp_data      (lhcp_data),
    .lhcp_clk       (lhcp_clk),
    .rhcp_data      (rhcp_data),
    .rhcp_clk       (rhcp_clk),
    .spi_sclk       (spi_sclk),
    .spi_csn        (spi_csn),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .out_clk        (out_clk),
    .out_data       (out_data),
    .out_lock       (out_lock),
    .out_irq        (out_irq),
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_out       (scan_out),
    .lhcp_data_core (lhcp_data_core),
    .lhcp_clk_core  (lhcp_clk_core),
    .rhcp_data_core (rhcp_data_core),
    .rhcp_clk_core  (rhcp_clk_core),
    .spi_sclk_core  (spi_sclk_core),
    .spi_csn_core   (spi_csn_core),
    .spi_mosi_core  (spi_mosi_core),
    .spi_miso_core  (spi_miso_core),
    .out_clk_core   (out_clk_core),
    .out_data_core  (out_data_core),
    .out_lock_core  (out_lock_core),
    .out_irq_core   (out_irq_core),
    .core_clk_core  (core_clk_core),
    .rst_n_core     (rst_n_core),
    .scan_en_core   (scan_en_core),
    .test_mode_core (test_mode_core),
    .scan_out_core  (scan_out_core)
  );

  akikiki_core u_core (
    .core_clk (core_clk_core),
    .rst_n    (rst_n_core),
    .scan_en  (scan_en_core),
    .test_mode(test_mode_core),
    .lhcp_clk (lhcp_clk_core),
    .lhcp_data(lhcp_data_core),
    .rhcp_clk (rhcp_clk_core),
    .rhcp_data(rhcp_data_core),
    .spi_sclk (spi_sclk_core),
    .spi_csn  (spi_csn_core),
    .spi_mosi (spi_mosi_core),
    .spi_miso (spi_miso_core),
    .out_clk  (out_clk_core),
    .out_data (out_data_core),
    .out_lock (out_lock_core),
    .out_irq  (out_irq_core),
    .scan_out (scan_out_core)
  );

endmodule
