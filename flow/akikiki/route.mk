# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives 8 registers at most.
# Unbounded, the tree builder spends skew on setup paths, so the skew is bounded to 0.3 ns.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.3

# the clock gates are moved to their registers, and the registers of the status outputs and out_clk to
# their pads, before the tree is built
export PRE_CTS_TCL = $(FLOW_DIR)/akikiki/pre_cts.tcl

# setup and hold are repaired in the hook once the tree is built, with the constraints read again,
# after the registers of the status outputs and out_clk have been moved to an earlier clock
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/early_clocks.tcl
# The status registers take trellis decisions, so their clock is held to the block's port budget of
# 0.5 ns from the mean; at 0.5 they sat 0.514 ns early on the 2,445 um die.
export EARLY_CLOCK_SHIFT = 0.4
export LEVEL_SDC = $(PROJECT_DIR)/constraints/akikiki.sdc

# hold into the SRAM inputs takes the larger margin, and the test modes, which are repaired after
# func, a smaller one
export HOLD_SLACK_MARGIN = 0.1
export TEST_HOLD_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/block_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# decap cells break the Metal1 spacing rule of the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

include $(PROJECT_DIR)/flow/akikiki/final.mk

# hold margin of the repair on the extracted routes, above the flow's test-mode margin because the
# sign-off extraction of the fast corner reads wires lighter than the flow's
export ECO_HOLD_MARGIN = 0.08
