-nospecify
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
../../../rtl/demod_pkg.sv
../../../rtl/demod_tables_pkg.sv
../../../rtl/sync_cell.sv
../../../rtl/async_fifo.sv
../../../rtl/sample_capture.sv
../../../rtl/dc_agc.sv
../../../rtl/sram_512x32.sv
../../../rtl/align_delay.sv
../../../rtl/interpolator.sv
../../../rtl/derotator.sv
../../../rtl/gain_tracker.sv
../../../rtl/loop_filter.sv
../../../rtl/error_detector.sv
../../../rtl/polarization.sv
tb_combining_loop.sv
