# synthesis, layout and their run-time settings

SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)

# the project's flat timing and port skew checks run in the router's timer
TIMER_EXE := $(PNR_EXE)

# the timer's warning for a Liberty output without a timing group, which the hand-off check judges
# pin by pin
HANDOFF_ARC_MESSAGES := STA-9716

TOOLS_DIR := $(CURDIR)/tools
SIGNOFF_SDC_DIR := /opt/signoff

# synthesize LEVEL, SOURCES, BLACKBOXES, SDC, LIBS, OUTPUT, REPORTS, HIERARCHY; the netlist step
# after it wires the test pins of the inferred clock gates
define synthesize
	mkdir -p $(6) $(7)
	cd $(7) && SYNTH_TOP=$(1) SYNTH_SOURCES="$(abspath $(2))" SYNTH_BLACKBOXES="$(3)" \
	  SYNTH_SDC=$(abspath $(4)) SYNTH_LIBS="$(5)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNGATED="$(SYNTH_UNGATED_$(1))" SYNTH_ACTIVITY=$(abspath $(SYNTH_ACTIVITY)) SYNTH_ACTIVITY_SCOPE=$(SYNTH_ACTIVITY_SCOPE_$(1)) SYNTH_OUTPUT=$(abspath $(6))/$(1).mapped.v SYNTH_REPORTS=$(abspath $(7)) \
	  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) SYNTH_HIERARCHY=$(8) \
	  $(PIN_THREADS) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(abspath $(7))/synth.log 2>&1 \
	  || { tail -30 $(abspath $(7))/synth.log; exit 1; }
	python3 scripts/gate_test_pins.py $(6)/$(1).mapped.v $(6)/$(1).v
endef

# workload activity: the bench's workload run beside a second top that dumps ports
# FILELIST, FOLDER, PLUSARGS
define workload_activity
	rm -rf $(2)
	mkdir -p $(2)
	cd $(2) && $(PIN_THREADS) $(TOOLS_DIR)/simulate_activity $(abspath $(1)) akikiki_tb workload_activity $(3) \
	  > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	grep -q '^BENCH PASS' $(2)/sim.log || { tail -20 $(2)/sim.log; exit 1; }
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

EQUIVALENCE_EXE := eqcheck
EQUIVALENCE_WALL ?= 900

# prove NETLIST equal to the RTL: LEVEL, SOURCES, NETLIST, LIBS, FOLDER, HELD INPUTS, OUTPUTS LEFT OUT,
# HINTS of the synthesis that made the netlist, by which its clock gates are read as enables
# the checker refuses paths through a link and inputs beside its job, so it runs in the real folder
# with its inputs one folder below
define equivalence
	rm -rf $(5)
	mkdir -p $(5)/inputs
	cp -r $(8) $(5)/inputs/hints
	python3 $(TOOLS_DIR)/drop_outputs.py $(3) $(5)/inputs/$(1).v $(7)
	cd $$(readlink -f $(5)) && $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) \
	  $(foreach port,$(7),--remove-port $(port)) -o inputs/reference.v --findings inputs/findings.txt $(abspath $(2)) > reference.log 2>&1 \
	  || { tail -20 reference.log; exit 1; }
	printf '%s\n' 'input_paths:' \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/$(1).v', 'inputs/reference.v.boxes']" \
	  'verilog_design1_top: $(1)' 'verilog_design2_top: $(1)' \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(4),'$(lib)'))]" \
	  'mode: replace' 'golden_x: free' 'coarse_cells: true' \
	  'clock_gates: as_enables' "hints: ['inputs/hints']" \
	  "clock: ['core_clk']" 'constants: {$(6)}' \
	  'threads: $(THREADS)' 'budget_wall_s: $(EQUIVALENCE_WALL)' \
	  'report_json: report.json' 'log_file: equivalence.log' > $(5)/job.yaml
	cd $$(readlink -f $(5)) && $(PIN_THREADS) $(EQUIVALENCE_EXE) --config job.yaml > verdict.txt 2>&1 \
	  || { tail -5 verdict.txt; exit 1; }
	grep -h 'Verdict' $(5)/verdict.txt
endef
comma := ,
