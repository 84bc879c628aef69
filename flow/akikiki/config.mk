export PLATFORM = ihp-sg13g2
export DESIGN_NAME = akikiki
export DESIGN_NICKNAME = akikiki
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export TRELLIS_VIEWS = $(WORK_HOME)/../trellis/abstract
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/akikiki.v
export SDC_FILE = $(PROJECT_DIR)/constraints/akikiki.sdc

# pads, SRAMs and the placed trellis
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef $(TRELLIS_VIEWS)/trellis.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAM_DIR)/gds/$(SRAM).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TRELLIS_VIEWS)/trellis_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TRELLIS_VIEWS)/trellis_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(TRELLIS_VIEWS)/trellis_typ.lib

# floorplan
export DIE_AREA = 0 0 2445 2445
export CORE_AREA = 360 360 2085 2085
export KEEPOUT_SIZE = 250
export FOOTPRINT_TCL = $(FLOW_DIR)/akikiki/pads.tcl
export LOAD_ADDITIONAL_FILES = 0
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/akikiki/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/akikiki/macros.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/akikiki/rows.tcl
export PDN_TCL = $(FLOW_DIR)/akikiki/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/akikiki/pad_straps.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/akikiki/global_place.tcl
# every logic cell within 200 um of a spare module
export SPARE_REACH = 200
export TRELLIS_SCAN = $(WORK_HOME)/../trellis/results/ihp-sg13g2/trellis/base/scan_chains.txt
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export SKIP_REPORT_METRICS = 1
include $(PROJECT_DIR)/flow/akikiki/route.mk
