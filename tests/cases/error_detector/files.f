../../../rtl/demod_pkg.sv
../../../rtl/demod_tables_pkg.sv
../../../rtl/loop_filter.sv
../../../rtl/error_detector.sv
tb_error_detector.sv
