# synthesis, layout and their run-time settings

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)

TOOLS_DIR := $(CURDIR)/tools
SIGNOFF_SDC_DIR := /opt/signoff

# synthesize LEVEL, SOURCES, BLACKBOXES, SDC, LIBS, OUTPUT, REPORTS
define synthesize
	mkdir -p $(6) $(7)
	cd $(7) && SYNTH_TOP=$(1) SYNTH_SOURCES="$(abspath $(2))" SYNTH_BLACKBOXES="$(3)" \
	  SYNTH_SDC=$(abspath $(4)) SYNTH_LIBS="$(5)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_OUTPUT=$(abspath $(6))/$(1).v SYNTH_REPORTS=$(abspath $(7)) \
	  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) SYNTH_HIERARCHY=$(8) \
	  $(PIN_THREADS) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(abspath $(7))/synth.log 2>&1 \
	  || { tail -30 $(abspath $(7))/synth.log; exit 1; }
endef

SYNTH_EFFORT ?= 2
SYNTH_AIM ?= 0.88
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_LEFS = $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef

# layout steps run in the flow with the router's executable
define layout
	$(PIN_THREADS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(2)
endef
