# sample registers by their pads, the spare modules clear of them, then the chains by location
source $::env(FLOW_DIR)/sample_registers.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# no repair cell joins a sample pad to its registers
foreach net $::sample_nets {
  $net setDoNotTouch 1
}
