../../../rtl/demod_pkg.sv
../../../rtl/lock_irq.sv
tb_lock_irq.sv
