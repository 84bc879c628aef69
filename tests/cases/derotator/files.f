../../../rtl/demod_pkg.sv
../../../rtl/demod_tables_pkg.sv
../../../rtl/derotator.sv
tb_derotator.sv
