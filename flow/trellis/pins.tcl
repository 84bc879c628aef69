# combined samples come from the combiner to the south-west, decisions go back west and south to
# the polarizations, data bits go north to the bit output, and clock, reset and scan come from the east
set_io_pin_constraint -region bottom:* -pin_names [get_ports {in_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {dec_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {out_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {core_clk rst_n scan_*}]
