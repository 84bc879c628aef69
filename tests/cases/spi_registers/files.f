+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
../../../rtl/demod_pkg.sv
../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/clock_mux.sv
../../../rtl/reset_mux.sv
../../../rtl/sram_512x32.sv
../../../rtl/spi_slave.sv
../../../rtl/register_file.sv
../../../rtl/capture.sv
tb_spi_registers.sv
