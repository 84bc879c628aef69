source $::env(FLOW_DIR)/clock_gates.tcl
source $::env(FLOW_DIR)/pad_registers.tcl
