# clock tree
# the kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives 8 registers at most
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# the port budgets count from the built tree, so setup and hold are repaired in the hook, after the
# constraints are read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tree_repair.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/trellis.sdc
export HOLD_SLACK_MARGIN = 0.08

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# decap cells break the Metal1 spacing rule of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
