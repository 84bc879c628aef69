export PLATFORM = ihp-sg13g2
export DESIGN_NAME = trellis
export DESIGN_NICKNAME = trellis
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/trellis.v
export SDC_FILE = $(PROJECT_DIR)/constraints/trellis.sdc
export VIEWS_SDC = $(PROJECT_DIR)/constraints/trellis_views.sdc

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# floorplan
export DIE_AREA = 0 0 440 440
export CORE_AREA = 10.08 11.34 429.60 430.92
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_CONSTRAINTS = $(FLOW_DIR)/trellis/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/trellis/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/trellis/pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/trellis/global_place.tcl
# every logic cell within 200 um of a spare module
export SPARE_REACH = 200
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1
include $(PROJECT_DIR)/flow/trellis/route.mk
