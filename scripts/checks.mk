# project checks on the outputs of the sign-off runs

# sign-off runs, one folder each
TRELLIS_SIGNOFF ?= build/signoff/trellis
AKIKIKI_SIGNOFF ?= build/signoff/akikiki
CHECKS := build/checks

# corners, named as sign-off names them
CORNER_slow := slow_1p08V_125C
CORNER_fast := fast_1p32V_m40C
LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
MODES := func shift capture
ROLES := slow fast

# Bond pads are metal only and have no timing model, and each port meets its bond pad and pad cell
# where their pins touch, so those nets have no parasitics. Any other net without them stops the run.
FLAT_METAL_ONLY := bondpad_70x70
FLAT_UNANNOTATED_MAX ?= 0

# one timer session: LEVEL, TOP RUN, BLOCK RUNS (instance=run), SDC, MODE, ROLE, SCRIPT, REPORTS
flat_session = FLAT_TOP=$(1) FLAT_TOP_RUN=$(abspath $(2)) FLAT_BLOCK_RUNS="$(3)" FLAT_SDC=$(abspath $(4)) \
  FLAT_MODE=$(5) FLAT_ROLE=$(6) FLAT_CORNER=$(CORNER_$(6)) FLAT_LIBS="$(LIBS_$(6))" \
  FLAT_ROOT=$(CURDIR) FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_METAL_ONLY="$(FLAT_METAL_ONLY)" FLAT_REPORTS=$(abspath $(8)) \
  PORT_SKEW_SHARE=$(PORT_SKEW_SHARE) PORT_SKEW_FLOOR=$(PORT_SKEW_FLOOR) \
  $(PIN_THREADS) $(TIMER_EXE) -no_splash -threads 4 -exit $(CURDIR)/scripts/$(7) > $(8)/$(basename $(7))_$(5)_$(6).log 2>&1

# every mode at both corners, all run whatever one gives; each session ends on its verdict
# LEVEL, TOP RUN, BLOCK RUNS, SDC, REPORTS
define flat_timing
	rm -rf $(5)
	mkdir -p $(5)
	status=0; \
	$(foreach mode,$(MODES),$(foreach role,$(ROLES),$(call flat_session,$(1),$(2),$(3),$(4),$(mode),$(role),flat_timing.tcl,$(5)) || status=1; \
	)) grep -h -E '^(PASS|FAIL)' $(5)/flat_timing_*.log | tee $(5)/summary.txt; \
	test $$status -eq 0 && test $$(grep -c '^PASS' $(5)/summary.txt) -eq $$(( $(words $(MODES)) * $(words $(ROLES)) ))
endef

.PHONY: trellis-flat-timing akikiki-flat-timing

trellis-flat-timing:
	$(call flat_timing,trellis,$(TRELLIS_SIGNOFF),,constraints/trellis.sdc,$(CHECKS)/flat/trellis)

akikiki-flat-timing:
	$(call flat_timing,akikiki,$(AKIKIKI_SIGNOFF),u_core/u_trellis=$(abspath $(TRELLIS_SIGNOFF)),constraints/akikiki.sdc,$(CHECKS)/flat/akikiki)

# Port registers of trellis and the top's registers that talk to them are held to the limit that
# sign-off sets for port registers in a level with macros: 3% of the period or 500 ps, whichever is
# larger, against the mean clock arrival at the block's registers, from which its budgets count.
PORT_SKEW_SHARE := 0.03
PORT_SKEW_FLOOR := 0.5

.PHONY: akikiki-port-skew

akikiki-port-skew:
	rm -rf $(CHECKS)/port_skew
	mkdir -p $(CHECKS)/port_skew
	@status=0; \
	$(foreach role,$(ROLES),PORT_SKEW_BLOCK=u_core/u_trellis PORT_SKEW_CLOCK=core_clk \
	  $(call flat_session,akikiki,$(AKIKIKI_SIGNOFF),u_core/u_trellis=$(abspath $(TRELLIS_SIGNOFF)),constraints/akikiki.sdc,func,$(role),port_skew.tcl,$(CHECKS)/port_skew) \
	  || status=1; \
	) grep -h -E '^(latency|PASS|FAIL)' $(CHECKS)/port_skew/port_skew_*.log | tee $(CHECKS)/port_skew/summary.txt; \
	test $$status -eq 0 && test $$(grep -c '^PASS' $(CHECKS)/port_skew/summary.txt) -eq 2


# static drop shares and current density, from each run's drop analysis
KIT_LEFS := $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef
TOP_LEFS := $(KIT_LEFS) $(PLATFORM_LEF_DIR)/sg13g2_io.lef $(PLATFORM_LEF_DIR)/bondpad_70x70.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef $(TRELLIS)/abstract/trellis.lef
PAD_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
TOP_DROP_PCT := 2.0
TRELLIS_DROP_PCT := 1.0
TOTAL_DROP_PCT := 3.0
CURRENT_SCALE ?= 1.0

.PHONY: trellis-power-grid akikiki-power-grid

trellis-power-grid:
	mkdir -p $(CHECKS)/power_grid
	python3 scripts/power_grid.py --run $(TRELLIS_SIGNOFF) --level trellis --share $(TRELLIS_DROP_PCT) \
	  $(addprefix --lef ,$(KIT_LEFS)) --current-scale $(CURRENT_SCALE) --report $(CHECKS)/power_grid/trellis.txt

akikiki-power-grid:
	mkdir -p $(CHECKS)/power_grid
	python3 scripts/power_grid.py --run $(AKIKIKI_SIGNOFF) --level akikiki --share $(TOP_DROP_PCT) \
	  --block u_core/u_trellis=$(TRELLIS_SIGNOFF) --total $(TOTAL_DROP_PCT) --pad-gds $(PAD_GDS) --layer-map $(LAYER_MAP) \
	  $(addprefix --lef ,$(TOP_LEFS)) --current-scale $(CURRENT_SCALE) --report $(CHECKS)/power_grid/akikiki.txt

# Core power of the workload at each corner, flat with the partition, from each level's own activity and
# parasitics. The drop analysis of sign-off runs at the typical corner only, and its currents are scaled
# to the corner that draws the most.
CORNER_typ := typ_1p20V_25C
POWER_ROLES := typ fast slow
POWER := $(CHECKS)/corner_power

# The router's timer read 53.9 mW of core power at the typical corner of run 21, where sign-off's
# analysis and the open timer read 66.9 and 67.5 mW, because it gives the scan flip-flops a third less
# internal power. The open timer is used, so that the corners scale sign-off's own currents.
POWER_TIMER := sta

# one power session at a corner: ROLE
power_session = FLAT_TOP=akikiki FLAT_TOP_RUN=$(abspath $(AKIKIKI_SIGNOFF)) \
  FLAT_BLOCK_RUNS="u_core/u_trellis=$(abspath $(TRELLIS_SIGNOFF))" FLAT_SDC=$(CURDIR)/constraints/akikiki.sdc \
  FLAT_MODE=func FLAT_ROLE=$(1) FLAT_CORNER=$(CORNER_$(1)) FLAT_LIBS="$(LIBS_$(1))" FLAT_ROOT=$(CURDIR) \
  FLAT_METAL_ONLY="$(FLAT_METAL_ONLY)" \
  FLAT_REPORTS=$(abspath $(POWER)) $(PIN_THREADS) $(POWER_TIMER) -no_splash -threads 4 -exit \
  $(CURDIR)/scripts/corner_power.tcl > $(POWER)/corner_power_$(1).log 2>&1

.PHONY: akikiki-corner-power akikiki-power-grid-worst

akikiki-corner-power:
	rm -rf $(POWER)
	mkdir -p $(POWER)
	status=0; \
	$(foreach role,$(POWER_ROLES),$(call power_session,$(role)) || status=1; \
	) grep -h -E '^(PASS|FAIL)' $(POWER)/corner_power_*.log; \
	test $$status -eq 0
	python3 scripts/corner_currents.py --logs $(foreach role,$(POWER_ROLES),$(POWER)/corner_power_$(role).log) \
	  --typical $(CORNER_typ) --report $(POWER)/summary.txt --scale $(POWER)/scale.json

akikiki-power-grid-worst: akikiki-corner-power
	mkdir -p $(CHECKS)/power_grid
	python3 scripts/power_grid.py --run $(AKIKIKI_SIGNOFF) --level akikiki_worst --share $(TOP_DROP_PCT) \
	  --block u_core/u_trellis=$(TRELLIS_SIGNOFF) --total $(TOTAL_DROP_PCT) --pad-gds $(PAD_GDS) --layer-map $(LAYER_MAP) \
	  $(addprefix --lef ,$(TOP_LEFS)) --scale-from $(POWER)/scale.json --current-scale $(CURRENT_SCALE) \
	  --report $(CHECKS)/power_grid/akikiki_worst.txt

# I/O supply of the pad ring, with each pad's current from the pad library at every corner and the
# specification's board load at the outputs
IO_DEF ?= $(AKIKIKI_SIGNOFF)/layout/final.def
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_LIBS := $(CORNER_typ)=$(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(CORNER_fast)=$(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(CORNER_slow)=$(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_LOAD_PF := 10
IO_NOMINAL_V := 3.3
IO_DROP_PCT := 3.0
IO_CURRENT_SCALE ?= 1.0

.PHONY: akikiki-io-supply

akikiki-io-supply:
	mkdir -p $(CHECKS)/power_grid
	$(PIN_THREADS) python3 scripts/io_supply.py --run $(AKIKIKI_SIGNOFF) --def $(IO_DEF) \
	  --lef $(PLATFORM_LEF_DIR)/sg13g2_tech.lef --lef $(PLATFORM_LEF_DIR)/sg13g2_io.lef \
	  --pad-gds $(PAD_GDS) --layer-map $(LAYER_MAP) $(addprefix --liberty ,$(IO_LIBS)) --load $(IO_LOAD_PF) \
	  --nominal $(IO_NOMINAL_V) --share $(IO_DROP_PCT) --current-scale $(IO_CURRENT_SCALE) \
	  --report $(CHECKS)/power_grid/akikiki_io.txt

# utilization of the final layouts; trellis keeps the bound of its placement check
CHIP_UTILIZATION_PCT := 52.0
TRELLIS_UTILIZATION_PCT := 60.0

.PHONY: trellis-utilization akikiki-utilization

trellis-utilization:
	python3 scripts/utilization.py --level trellis --def $(TRELLIS_SIGNOFF)/layout/final.def \
	  $(addprefix --lef ,$(KIT_LEFS)) --limit $(TRELLIS_UTILIZATION_PCT)

akikiki-utilization:
	python3 scripts/utilization.py --level akikiki --def $(AKIKIKI_SIGNOFF)/layout/final.def \
	  --block $(TRELLIS_SIGNOFF)/layout/final.def $(addprefix --lef ,$(TOP_LEFS)) \
	  --keepout $$(sed -n 's/^export KEEPOUT_SIZE = //p' flow/akikiki/config.mk) --limit $(CHIP_UTILIZATION_PCT)

# Spare modules of the final layouts, for changes in metal alone. Every logic cell must lie within
# SPARE_REACH_UM of the centre of a module, and no spare may stand over a macro or in the keep-out.
# The flow places the modules for 200 um after global placement; legalization then moves some cells
# into the foot of the channel between the south SRAMs, where the RHCP sample cluster keeps modules
# out, so the final layout is held to 220 um.
SPARE_REACH_UM := 220

.PHONY: trellis-spares akikiki-spares

trellis-spares:
	python3 scripts/spare_cells.py --level trellis --def $(TRELLIS_SIGNOFF)/layout/final.def \
	  $(addprefix --lef ,$(KIT_LEFS)) --limit $(SPARE_REACH_UM)

akikiki-spares:
	python3 scripts/spare_cells.py --level akikiki --def $(AKIKIKI_SIGNOFF)/layout/final.def \
	  $(addprefix --lef ,$(TOP_LEFS)) --keepout $$(sed -n 's/^export KEEPOUT_SIZE = //p' flow/akikiki/config.mk) \
	  --limit $(SPARE_REACH_UM)

.PHONY: project-checks

# Every pad input path of the chip is counted, and no delay cell, buffer or inverter may stand
# between a sample pad and its registers, whose window at the pins is set by placement and the
# sample clock's own branches.
PAD_PATHS_NETLIST ?= $(AKIKIKI_SIGNOFF)/layout/final.v

.PHONY: akikiki-pad-paths

akikiki-pad-paths:
	mkdir -p $(CHECKS)/pad_paths
	python3 scripts/pad_paths.py --netlist $(PAD_PATHS_NETLIST) --label akikiki --report $(CHECKS)/pad_paths/akikiki.tsv

project-checks: trellis-flat-timing trellis-power-grid trellis-utilization trellis-spares \
  akikiki-flat-timing akikiki-port-skew akikiki-power-grid akikiki-power-grid-worst akikiki-io-supply \
  akikiki-utilization akikiki-pad-paths akikiki-spares

# each check must fail on a planted fault: trellis runs with a fault each, a tightened clock, limits
# and currents
FAULTS := $(CHECKS)/faults
TIGHT_SDC := $(FAULTS)/tight_clock.sdc

.PHONY: project-checks-test flat-timing-tight

# expect FAULT_ITEM TARGET: the target must fail and print the item as failed
expect_failure = $(MAKE) --no-print-directory $(2) CHECKS=$(FAULTS)/$(1) \
  > $(FAULTS)/$(1).log 2>&1; status=$$?; grep -h '^FAIL' $(FAULTS)/$(1).log | head -3; \
  test $$status -ne 0 && grep -q '^FAIL $(3)/' $(FAULTS)/$(1).log

project-checks-test:
	sh tests/cases/project_checks/plant_faults.sh $(TRELLIS_SIGNOFF) $(FAULTS) $(AKIKIKI_SIGNOFF)
	$(call expect_failure,no_spef,trellis-flat-timing TRELLIS_SIGNOFF=$(FAULTS)/no_spef MODES=func ROLES=slow,inputs)
	$(call expect_failure,cut_spef,trellis-flat-timing TRELLIS_SIGNOFF=$(FAULTS)/cut_spef MODES=func ROLES=slow,parasitics)
	$(call expect_failure,unlinked,trellis-flat-timing TRELLIS_SIGNOFF=$(FAULTS)/unlinked MODES=func ROLES=slow,link)
	$(call expect_failure,tight_clock,flat-timing-tight TIGHT_SDC=$(abspath $(TIGHT_SDC)),flat_timing)
	$(call expect_failure,port_skew,akikiki-port-skew PORT_SKEW_FLOOR=0.1 PORT_SKEW_SHARE=0.01,port_skew)
	$(call expect_failure,current,trellis-power-grid CURRENT_SCALE=25,em)
	$(call expect_failure,current_top,akikiki-power-grid CURRENT_SCALE=25,em)
	$(call expect_failure,no_via1,trellis-power-grid TRELLIS_SIGNOFF=$(FAULTS)/no_via1,em_shapes)
	$(call expect_failure,pad_overload,akikiki-power-grid AKIKIKI_SIGNOFF=$(FAULTS)/pad_overload,pad_em)
	$(call expect_failure,partition_current,akikiki-power-grid AKIKIKI_SIGNOFF=$(FAULTS)/partition_current,partition)
	$(call expect_failure,drop,trellis-power-grid TRELLIS_DROP_PCT=0.02,ir)
	python3 tests/cases/project_checks/plant_delay.py $(PAD_PATHS_NETLIST) $(FAULTS)/sample_delay.v 'lhcp_data[3]'
	$(call expect_failure,sample_delay,akikiki-pad-paths PAD_PATHS_NETLIST=$(FAULTS)/sample_delay.v,pad_paths)
	$(call expect_failure,no_voltage,trellis-power-grid TRELLIS_SIGNOFF=$(FAULTS)/no_voltage,inputs)
	$(call expect_failure,utilization,akikiki-utilization CHIP_UTILIZATION_PCT=45,utilization)
	$(call expect_failure,spare_gap,trellis-spares TRELLIS_SIGNOFF=$(FAULTS)/spare_gap,spare_reach)
	$(call expect_failure,corner_spef,akikiki-corner-power AKIKIKI_SIGNOFF=$(FAULTS)/corner_spef POWER_ROLES=fast,inputs)
	$(call expect_failure,corner_cut,akikiki-corner-power AKIKIKI_SIGNOFF=$(FAULTS)/corner_cut POWER_ROLES=slow,parasitics)
	$(call expect_failure,io_open,akikiki-io-supply IO_DEF=$(FAULTS)/io_open.def,io_ring)
	$(call expect_failure,io_drop,akikiki-io-supply IO_DROP_PCT=0.0002,io_ir)
	$(call expect_failure,io_pad,akikiki-io-supply IO_CURRENT_SCALE=250,io_pad_em)
	$(call expect_failure,io_rail,akikiki-io-supply IO_CURRENT_SCALE=3000,io_em)
	@echo "PASS project-checks-test: every planted fault failed its check"

flat-timing-tight:
	$(call flat_timing,trellis,$(TRELLIS_SIGNOFF),,$(TIGHT_SDC),$(CHECKS)/flat/trellis)

# Base layers of a change in metal alone: every layer up to and including contacts must equal the
# release's. The layer map sorts the layers, and a layer that it does not name is compared.
BASE_GDS ?= $(AKIKIKI_RESULTS)/6_filled.gds
ECO_GDS ?= $(FLOW_BUILD)/akikiki_spare_eco/results/ihp-sg13g2/akikiki/base/6_filled.gds
LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
BASE_LAYERS_TEST := $(CHECKS)/base_layers_test

.PHONY: base-layers base-layers-test

base-layers:
	$(PIN_THREADS) $(PYTHON_EXE) scripts/base_layers.py --base $(BASE_GDS) --eco $(ECO_GDS) \
	  --layer-map $(LAYER_MAP) --layer-names $(LAYER_NAMES) --threads $(THREADS)

# the release must pass against itself and against a copy with a Metal2 rectangle added, and fail on
# Activ against a copy with one cell moved by one site
base-layers-test:
	rm -rf $(BASE_LAYERS_TEST)
	$(PIN_THREADS) $(PYTHON_EXE) tests/cases/base_layers/make_copies.py $(BASE_GDS) $(BASE_LAYERS_TEST)
	$(MAKE) --no-print-directory base-layers ECO_GDS=$(BASE_GDS) > $(BASE_LAYERS_TEST)/same.log 2>&1; status=$$?; \
	  grep -h '^PASS base_layers:' $(BASE_LAYERS_TEST)/same.log && test $$status -eq 0
	$(MAKE) --no-print-directory base-layers ECO_GDS=$(BASE_LAYERS_TEST)/extra_metal2.gds \
	  > $(BASE_LAYERS_TEST)/extra_metal2.log 2>&1; status=$$?; \
	  grep -h '^PASS base_layers:' $(BASE_LAYERS_TEST)/extra_metal2.log && test $$status -eq 0
	$(MAKE) --no-print-directory base-layers ECO_GDS=$(BASE_LAYERS_TEST)/moved_cell.gds \
	  > $(BASE_LAYERS_TEST)/moved_cell.log 2>&1; status=$$?; \
	  grep -h '^FAIL base_layers' $(BASE_LAYERS_TEST)/moved_cell.log; \
	  test $$status -ne 0 && grep -q '^FAIL base_layers/Activ.drawing 1/0' $(BASE_LAYERS_TEST)/moved_cell.log
	@echo "PASS base-layers-test: the same and the added Metal2 passed, the moved cell failed"

# pinout chapter from the final layout of the top and the power grid check of the same run
PINOUT_DEF ?= $(AKIKIKI_RESULTS)/6_final.def
PINOUT_CURRENTS ?= $(CHECKS)/power_grid/akikiki.txt
PINOUT_WORST ?= $(CHECKS)/power_grid/akikiki_worst.txt
PINOUT_IO ?= $(CHECKS)/power_grid/akikiki_io.txt
PINOUT_LEFS := $(PLATFORM_LEF_DIR)/sg13g2_io.lef $(PLATFORM_LEF_DIR)/bondpad_70x70.lef

.PHONY: pinout pinout-test

pinout:
	@test -n "$(PINOUT_RUN)" || { echo "FAIL pinout: PINOUT_RUN names no run"; exit 1; }
	python3 scripts/pinout.py --def $(PINOUT_DEF) $(addprefix --lef ,$(PINOUT_LEFS)) --sdc constraints/akikiki.sdc \
	  --interface doc/interface.rst --currents $(PINOUT_CURRENTS) --worst-currents $(PINOUT_WORST) \
	  --io-currents $(PINOUT_IO) --run $(PINOUT_RUN) --rst doc/pinout.rst

# the generator must stop on a copy of the final layout with two signal pads swapped
pinout-test:
	sh tests/cases/pinout/swapped_pads.sh $(PINOUT_DEF) $(PINOUT_CURRENTS) $(CHECKS)/pinout_test $(PINOUT_LEFS)

# Every pin of the chip, flat through the pad cells, in every mode at both corners, against its board
# budget. The tables replace the generated block of the chip timing chapter.
CHIP_TIMING_DOC ?= doc/chip_timing.rst

.PHONY: chip-timing

chip-timing:
	rm -rf $(CHECKS)/chip_timing
	mkdir -p $(CHECKS)/chip_timing
	status=0; \
	$(foreach mode,$(MODES),$(foreach role,$(ROLES),$(call flat_session,akikiki,$(AKIKIKI_SIGNOFF),u_core/u_trellis=$(abspath $(TRELLIS_SIGNOFF)),constraints/akikiki.sdc,$(mode),$(role),chip_timing.tcl,$(CHECKS)/chip_timing) || status=1; \
	)) grep -h -E '^(PASS|FAIL)' $(CHECKS)/chip_timing/chip_timing_*.log; \
	test $$status -eq 0
	python3 scripts/chip_timing.py --modes $(MODES) --roles $(ROLES) --runs "$(AKIKIKI_SIGNOFF) and $(TRELLIS_SIGNOFF)" \
	  --tables $(foreach mode,$(MODES),$(foreach role,$(ROLES),$(CHECKS)/chip_timing/chip_timing_$(mode)_$(role).tsv)) \
	  --report $(CHECKS)/chip_timing/chip_timing.rst --doc $(CHIP_TIMING_DOC)

# The same pin rows on the top's database before routing, with the clock tree built, wires estimated
# from placement and trellis by its timing views, so that the pin windows are judged before routing.
# The chapter is left as it is.
PLACED_DB ?= $(AKIKIKI_RESULTS)/4_cts.odb
PLACED_TIMING := $(CHECKS)/chip_timing_placed

placed_session = FLAT_TOP=akikiki FLAT_DB=$(abspath $(PLACED_DB)) FLAT_RC=$(PLATFORM_DIR)/setRC.tcl \
  FLAT_SDC=$(abspath constraints/akikiki.sdc) FLAT_MODE=$(1) FLAT_ROLE=$(2) FLAT_CORNER=$(CORNER_$(2)) \
  FLAT_LIBS="$(LIBS_$(2)) $(TRELLIS)/abstract/trellis_$(2).lib" FLAT_ROOT=$(CURDIR) FLAT_REPORTS=$(abspath $(PLACED_TIMING)) \
  $(PIN_THREADS) $(TIMER_EXE) -no_splash -threads 4 -exit $(CURDIR)/scripts/chip_timing.tcl \
  > $(PLACED_TIMING)/chip_timing_$(1)_$(2).log 2>&1

.PHONY: chip-timing-placed

chip-timing-placed:
	rm -rf $(PLACED_TIMING)
	mkdir -p $(PLACED_TIMING)
	status=0; \
	$(foreach mode,$(MODES),$(foreach role,$(ROLES),$(call placed_session,$(mode),$(role)) || status=1; \
	)) grep -h -E '^(PASS|FAIL)' $(PLACED_TIMING)/chip_timing_*.log; \
	test $$status -eq 0
	python3 scripts/chip_timing.py --modes $(MODES) --roles $(ROLES) --runs "$(PLACED_DB) before routing" \
	  --tables $(foreach mode,$(MODES),$(foreach role,$(ROLES),$(PLACED_TIMING)/chip_timing_$(mode)_$(role).tsv)) \
	  --report $(PLACED_TIMING)/chip_timing.rst

# Setup of the named clock gates' enables at the gate's own clock pin, at each corner in mode func,
# with the paths in full: make gate-enables GATE_ENABLE_CELLS='PATTERN'.
GATE_ENABLE_CELLS ?= u_core/u_*hcp/u_derot/clockgate*

.PHONY: gate-enables

gate-enables:
	rm -rf $(CHECKS)/gate_enables
	mkdir -p $(CHECKS)/gate_enables
	status=0; \
	$(foreach role,$(ROLES),GATE_ENABLE_CELLS='$(GATE_ENABLE_CELLS)' $(call flat_session,akikiki,$(AKIKIKI_SIGNOFF),u_core/u_trellis=$(abspath $(TRELLIS_SIGNOFF)),constraints/akikiki.sdc,func,$(role),gate_enables.tcl,$(CHECKS)/gate_enables) || status=1; \
	) grep -h -E '^(gate_enable|FAIL)' $(CHECKS)/gate_enables/gate_enables_*.log; test $$status -eq 0
