${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
../../../rtl/demod_pkg.sv
../../../rtl/sync_cell.sv
../../../rtl/reset_sync.sv
../../../rtl/clock_mux.sv
../../../rtl/reset_mux.sv
../../../rtl/clock_reset.sv
tb_clock_reset.sv
