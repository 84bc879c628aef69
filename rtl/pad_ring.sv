module pad_ring (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [9:0] lhcp_data,
  input  wire       lhcp_clk,
  input  wire [9:0] rhcp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire       rhcp_clk,
  input  wire       spi_sclk,
  input  wire       spi_csn,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       out_clk,
  output wire       out_data,
  output wire [2:0] out_lock,
  output wire       out_irq,
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,
  output wire [1:0] scan_out,
  output wire [9:0] lhcp_data_core,
  output wire       lhcp_clk_core,
  output wire [9:0] rhcp_data_core,
  output wire       rhcp_clk_core,
  output wire       spi_sclk_core,
  output wire       spi_csn_core,
  output wire       spi_mosi_core,
  input  wire       spi_miso_core,
  input  wire       out_clk_core,
  input  wire       out_data_core,
  input  wire [2:0] out_lock_core,
  input  wire       out_irq_core,
  output wire       core_clk_core,
  output wire       rst_n_core,
  output wire       scan_en_core,
  output wire       test_mode_core,
  input  wire [1:0] scan_out_core
);

  // Pads are listed in ring order. Their supply pins are left open here and
  // joined by the pad ring in the layout. The kit declares the pad pin of
  // every cell inout, including those of input pads, which never drive it.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // west side
  sg13g2_IOPadIn pad_west_01_lhcp_data_0 (.pad(lhcp_data[0]), .p2c(lhcp_data_core[0]));
  sg13g2_IOPadIn pad_west_02_lhcp_data_1 (.pad(lhcp_data[1]), .p2c(lhcp_data_core[1]));
  sg13g2_IOPadIn pad_west_03_lhcp_data_2 (.pad(lhcp_data[2]), .p2c(lhcp_data_core[2]));
  sg13g2_IOPadIn pad_west_04_lhcp_data_3 (.pad(lhcp_data[3]), .p2c(lhcp_data_core[3]));
  sg13g2_IOPadIn pad_west_05_lhcp_data_4 (.pad(lhcp_data[4]), .p2c(lhcp_data_core[4]));
  (* keep *) sg13g2_IOPadVdd pad_west_06_vdd ();
  (* keep *) sg13g2_IOPadVss pad_west_07_vss ();
  sg13g2_IOPadIn pad_west_08_lhcp_clk (.pad(lhcp_clk), .p2c(lhcp_clk_core));
  (* keep *) sg13g2_IOPadIOVdd pad_west_09_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_west_10_iovss ();
  sg13g2_IOPadIn pad_west_11_lhcp_data_5 (.pad(lhcp_data[5]), .p2c(lhcp_data_core[5]));
  sg13g2_IOPadIn pad_west_12_lhcp_data_6 (.pad(lhcp_data[6]), .p2c(lhcp_data_core[6]));
  sg13g2_IOPadIn pad_west_13_lhcp_data_7 (.pad(lhcp_data[7]), .p2c(lhcp_data_core[7]));
  sg13g2_IOPadIn pad_west_14_lhcp_data_8 (.pad(lhcp_data[8]), .p2c(lhcp_data_core[8]));
  sg13g2_IOPadIn pad_west_15_lhcp_data_9 (.pad(lhcp_data[9]), .p2c(lhcp_data_core[9]));
  (* keep *) sg13g2_IOPadVdd pad_west_16_vdd ();

  // south side
  sg13g2_IOPadIn pad_south_01_rhcp_data_0 (.pad(rhcp_data[0]), .p2c(rhcp_data_core[0]));
  sg13g2_IOPadIn pad_south_02_rhcp_data_1 (.pad(rhcp_data[1]), .p2c(rhcp_data_core[1]));
  sg13g2_IOPadIn pad_south_03_rhcp_data_2 (.pad(rhcp_data[2]), .p2c(rhcp_data_core[2]));
  sg13g2_IOPadIn pad_south_04_rhcp_data_3 (.pad(rhcp_data[3]), .p2c(rhcp_data_core[3]));
  sg13g2_IOPadIn pad_south_05_rhcp_data_4 (.pad(rhcp_data[4]), .p2c(rhcp_data_core[4]));
  (* keep *) sg13g2_IOPadVss pad_south_06_vss ();
  (* keep *) sg13g2_IOPadVdd pad_south_07_vdd ();
  sg13g2_IOPadIn pad_south_08_rhcp_clk (.pad(rhcp_clk), .p2c(rhcp_clk_core));
  (* keep *) sg13g2_IOPadIOVss pad_south_09_iovss ();
  (* keep *) sg13g2_IOPadIOVdd pad_south_10_iovdd ();
  sg13g2_IOPadIn pad_south_11_rhcp_data_5 (.pad(rhcp_data[5]), .p2c(rhcp_data_core[5]));
  sg13g2_IOPadIn pad_south_12_rhcp_data_6 (.pad(rhcp_data[6]), .p2c(rhcp_data_core[6]));
  sg13g2_IOPadIn pad_south_13_rhcp_data_7 (.pad(rhcp_data[7]), .p2c(rhcp_data_core[7]));
  sg13g2_IOPadIn pad_south_14_rhcp_data_8 (.pad(rhcp_data[8]), .p2c(rhcp_data_core[8]));
  sg13g2_IOPadIn pad_south_15_rhcp_data_9 (.pad(rhcp_data[9]), .p2c(rhcp_data_core[9]));
  (* keep *) sg13g2_IOPadVss pad_south_16_vss ();

  // north side
  sg13g2_IOPadIn pad_north_01_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn pad_north_02_spi_csn (.pad(spi_csn), .p2c(spi_csn_core));
  sg13g2_IOPadIn pad_north_03_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA pad_north_04_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  (* keep *) sg13g2_IOPadVdd pad_north_05_vdd ();
  (* keep *) sg13g2_IOPadVss pad_north_06_vss ();
  (* keep *) sg13g2_IOPadIOVdd pad_north_07_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_north_08_iovss ();
  sg13g2_IOPadOut16mA pad_north_09_out_clk (.pad(out_clk), .c2p(out_clk_core));
  sg13g2_IOPadOut16mA pad_north_10_out_data (.pad(out_data), .c2p(out_data_core));
  (* keep *) sg13g2_IOPadIOVdd pad_north_11_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_north_12_iovss ();
  sg13g2_IOPadOut16mA pad_north_13_out_lock_0 (.pad(out_lock[0]), .c2p(out_lock_core[0]));
  sg13g2_IOPadOut16mA pad_north_14_out_lock_1 (.pad(out_lock[1]), .c2p(out_lock_core[1]));
  sg13g2_IOPadOut16mA pad_north_15_out_lock_2 (.pad(out_lock[2]), .c2p(out_lock_core[2]));
  sg13g2_IOPadOut16mA pad_north_16_out_irq (.pad(out_irq), .c2p(out_irq_core));

  // east side
  (* keep *) sg13g2_IOPadIOVdd pad_east_01_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_east_02_iovss ();
  (* keep *) sg13g2_IOPadVdd pad_east_03_vdd ();
  (* keep *) sg13g2_IOPadVss pad_east_04_vss ();
  sg13g2_IOPadIn pad_east_05_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn pad_east_06_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadVdd pad_east_07_vdd ();
  (* keep *) sg13g2_IOPadVss pad_east_08_vss ();
  sg13g2_IOPadIn pad_east_09_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn pad_east_10_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadVdd pad_east_11_vdd ();
  (* keep *) sg13g2_IOPadVss pad_east_12_vss ();
  sg13g2_IOPadOut16mA pad_east_13_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA pad_east_14_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  (* keep *) sg13g2_IOPadIOVdd pad_east_15_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_east_16_iovss ();
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

endmodule
