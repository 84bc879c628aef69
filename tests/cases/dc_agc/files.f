../../../rtl/demod_pkg.sv
../../../rtl/dc_agc.sv
tb_dc_agc.sv
