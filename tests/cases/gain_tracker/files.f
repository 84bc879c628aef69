../../../rtl/demod_pkg.sv
../../../rtl/gain_tracker.sv
tb_gain_tracker.sv
