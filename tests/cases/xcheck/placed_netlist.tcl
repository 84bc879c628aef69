foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# bond pads have no simulation model and carry no logic
write_verilog -remove_cells {bondpad_70x70} $::env(NETLIST_VERILOG)
