-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
../../../rtl/pad_ring.sv
tb_pad_ring.sv
