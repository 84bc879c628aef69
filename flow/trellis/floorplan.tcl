source $::env(FLOW_DIR)/common.tcl

keep_wrapper_cells
swap_scan_flops [[[ord::get_db_block] findBTerm scan_en] getNet]
