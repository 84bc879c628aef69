# spare modules first, so that their registers join the chains
source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable_tree.tcl
