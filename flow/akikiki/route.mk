# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives 8 registers at most
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# setup and hold are repaired in the hook once the tree is built, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tree_repair.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/akikiki.sdc

# hold into the SRAM inputs takes the larger margin
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/block_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# decap cells break the Metal1 spacing rule of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
