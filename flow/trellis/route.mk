# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives 8 registers at most.
# The skew is bounded as at the top, because the tree builder otherwise spends it on setup paths,
# and the gated and free branches must stay within the port budgets.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.15

# the clock gates are moved to their registers before the tree is built
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl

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
