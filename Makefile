SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_BUILD := $(CURDIR)/build/flow
RTL_DIR ?= rtl
THREADS ?= 8
CPUS ?= 0-7
PIN_THREADS := taskset -c $(CPUS)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_LEF_DIR := $(PLATFORM_DIR)/lef
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist

include tools/tools.mk

# sources
PACKAGES := $(RTL_DIR)/demod_pkg.sv $(RTL_DIR)/demod_tables_pkg.sv
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))

SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TOP_SLOW_LIBS := $(SLOW_LIBS) $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# stage inputs are compared by content, so a stage reruns only when what it reads has changed
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(notdir $(1))"; fi
endef

.PHONY: FORCE all place check check-plan-test scan-check-test scan-shift scan-shift-test trellis-views trellis-cts trellis-grt trellis-route trellis-final akikiki-cts akikiki-grt akikiki-route akikiki-final akikiki-fill trellis-check akikiki-check trellis-synth trellis-floorplan trellis-place akikiki-synth akikiki-floorplan \
  akikiki-place akikiki-eco akikiki-views handoff signoff release-check trellis-signoff akikiki-signoff scan-shift-final xcheck-final loop-latency-final counts check clean-flow ci trellis-place-check akikiki-place-check place-check-test trellis-equivalence
FORCE:

all: place
place: trellis-place akikiki-place

# trellis
TRELLIS := $(FLOW_BUILD)/trellis
TRELLIS_RESULTS := $(TRELLIS)/results/ihp-sg13g2/trellis/base
COMMON_FLOW := flow/common.tcl flow/tracks.tcl flow/fastroute.tcl flow/place_repair.tcl
SCAN_FLOW := flow/scan_common.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/scan_enable_tree.tcl
TRELLIS_FLOW := flow/trellis/config.mk $(wildcard flow/trellis/*.tcl) $(COMMON_FLOW)
LATE_FLOW := flow/tree_repair.tcl flow/stage_report.tcl flow/clock_gates.tcl
TOP_LATE_FLOW := $(LATE_FLOW) flow/block_antennas.tcl flow/pad_registers.tcl flow/early_clocks.tcl \
  flow/sample_clocks.tcl flow/test_modes.tcl

# workload activity at the ports of both levels, by which synthesis chooses the clock gates
ACTIVITY := $(FLOW_BUILD)/activity
SYNTH_ACTIVITY := $(ACTIVITY)/workload.vcd
SYNTH_ACTIVITY_SCOPE_akikiki := akikiki_tb.dut
SYNTH_ACTIVITY_SCOPE_trellis := akikiki_tb.dut.u_core.u_trellis
BENCH := $(addprefix tb/,soqpsk_pkg.sv sample_driver.sv spi_host.sv bit_checker.sv output_checker.sv akikiki_tb.sv)
KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
  sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_io/verilog/sg13g2_io.v \
  sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v)

$(ACTIVITY)/activity.inputs: FORCE
	$(call stamp,$@,$(RTL) $(BENCH) flow/workload_activity.sv tools/simulate_activity tools/tools.mk)

$(SYNTH_ACTIVITY): $(ACTIVITY)/activity.inputs
	printf '%s\n' $(KIT_MODELS) $(abspath $(RTL) $(BENCH) flow/workload_activity.sv) > $(ACTIVITY)/files.f
	$(call workload_activity,$(ACTIVITY)/files.f,$(ACTIVITY)/run,+test=workload +period_ns=8.51)
	mv $(ACTIVITY)/run/workload.vcd $@

# the partition's port registers keep their hold multiplexers, so that no clock gate adds to its port skew
SYNTH_UNGATED_trellis := dec_* out_*

$(TRELLIS)/synth.inputs: $(SYNTH_ACTIVITY) FORCE
	$(call stamp,$@,$(RTL) constraints/trellis.sdc tools/synth.tcl tools/tools.mk scripts/gate_test_pins.py $(SYNTH_ACTIVITY))

$(TRELLIS)/synth.done: $(TRELLIS)/synth.inputs
	$(call synthesize,trellis,$(RTL),,constraints/trellis.sdc,$(SLOW_LIBS),$(TRELLIS)/synth,$(TRELLIS)/synth/reports,0)
	touch $@

$(TRELLIS)/floorplan.inputs: $(TRELLIS)/synth.done FORCE
	$(call stamp,$@,$(TRELLIS)/synth/trellis.v $(TRELLIS_FLOW) constraints/trellis.sdc)

$(TRELLIS)/floorplan.done: $(TRELLIS)/floorplan.inputs
	mkdir -p $(TRELLIS_RESULTS)
	cp $(TRELLIS)/synth/trellis.v $(TRELLIS_RESULTS)/1_2_yosys.v
	cp constraints/trellis.sdc $(TRELLIS_RESULTS)/1_2_yosys.sdc
	$(call layout,trellis,do-1_synth do-floorplan)
	touch $@

$(TRELLIS)/place.inputs: $(TRELLIS)/floorplan.done FORCE
	$(call stamp,$@,$(TRELLIS)/floorplan.inputs flow/placed_report.tcl $(SCAN_FLOW))

$(TRELLIS)/place.done: $(TRELLIS)/place.inputs
	$(call layout,trellis,do-place)
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl RUN_LOG_NAME_STEM=3_6_placed_report)
	touch $@

$(TRELLIS)/cts.inputs: $(TRELLIS)/place.done FORCE
	$(call stamp,$@,$(TRELLIS)/place.inputs $(LATE_FLOW) flow/trellis/route.mk)

$(TRELLIS)/cts.done: $(TRELLIS)/cts.inputs
	$(call layout,trellis,do-cts)
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report STAGE=4_cts)
	touch $@

$(TRELLIS)/grt.done: $(TRELLIS)/cts.done
	$(call layout,trellis,do-grt)
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report STAGE=5_1_grt)
	touch $@

$(TRELLIS)/route.done: $(TRELLIS)/grt.done
	$(call layout,trellis,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report STAGE=5_route)
	touch $@

$(TRELLIS)/final.done: $(TRELLIS)/route.done
	$(call layout,trellis,do-finish do-gds)
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report STAGE=6_final)
	touch $@

# LEF and one Liberty view for each corner, each corner in a session of its own
VIEW_CORNERS := slow fast typ
views = $(foreach corner,$(VIEW_CORNERS),$(call layout,$(1),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
  RUN_LOG_NAME_STEM=6_3_views_$(corner) VIEW_CORNER=$(corner))$(newline))
define newline


endef

$(TRELLIS)/abstract.inputs: $(TRELLIS)/final.done FORCE
	$(call stamp,$@,flow/abstract.tcl constraints/trellis.sdc constraints/trellis_views.sdc)

$(TRELLIS)/abstract.done: $(TRELLIS)/abstract.inputs $(TRELLIS)/final.done
	$(call views,trellis)
	touch $@

trellis-synth: $(TRELLIS)/synth.done
trellis-floorplan: $(TRELLIS)/floorplan.done
trellis-place: $(TRELLIS)/place.done
trellis-cts: $(TRELLIS)/cts.done
trellis-grt: $(TRELLIS)/grt.done
trellis-route: $(TRELLIS)/route.done
trellis-final: $(TRELLIS)/final.done
trellis-views: $(TRELLIS)/abstract.done

# akikiki, with trellis as a placed macro
AKIKIKI := $(FLOW_BUILD)/akikiki
AKIKIKI_RESULTS := $(AKIKIKI)/results/ihp-sg13g2/akikiki/base
AKIKIKI_FLOW := flow/akikiki/config.mk $(wildcard flow/akikiki/*.tcl) $(COMMON_FLOW)

$(AKIKIKI)/synth.inputs: $(SYNTH_ACTIVITY) FORCE
	$(call stamp,$@,$(RTL) constraints/akikiki.sdc tools/synth.tcl tools/tools.mk scripts/gate_test_pins.py $(SYNTH_ACTIVITY))

$(AKIKIKI)/synth.done: $(AKIKIKI)/synth.inputs
	$(call synthesize,akikiki,$(RTL),trellis,constraints/akikiki.sdc,$(TOP_SLOW_LIBS),$(AKIKIKI)/synth,$(AKIKIKI)/synth/reports,0)
	touch $@

$(AKIKIKI)/floorplan.inputs: $(AKIKIKI)/synth.done $(TRELLIS)/abstract.done FORCE
	$(call stamp,$@,$(AKIKIKI)/synth/akikiki.v $(AKIKIKI_FLOW) constraints/akikiki.sdc \
	  $(TRELLIS)/abstract/trellis.lef $(wildcard $(TRELLIS)/abstract/trellis_*.lib))

$(AKIKIKI)/floorplan.done: $(AKIKIKI)/floorplan.inputs
	mkdir -p $(AKIKIKI_RESULTS)
	cp $(AKIKIKI)/synth/akikiki.v $(AKIKIKI_RESULTS)/1_2_yosys.v
	cp constraints/akikiki.sdc $(AKIKIKI_RESULTS)/1_2_yosys.sdc
	$(call layout,akikiki,do-1_synth do-floorplan)
	touch $@

$(AKIKIKI)/place.inputs: $(AKIKIKI)/floorplan.done FORCE
	$(call stamp,$@,$(AKIKIKI)/floorplan.inputs flow/placed_report.tcl $(SCAN_FLOW) flow/sample_registers.tcl $(TRELLIS_RESULTS)/scan_chains.txt)

$(AKIKIKI)/place.done: $(AKIKIKI)/place.inputs
	$(call layout,akikiki,do-place)
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl RUN_LOG_NAME_STEM=3_6_placed_report)
	touch $@

$(AKIKIKI)/cts.inputs: $(AKIKIKI)/place.done FORCE
	$(call stamp,$@,$(AKIKIKI)/place.inputs $(TOP_LATE_FLOW) flow/akikiki/route.mk)

$(AKIKIKI)/cts.done: $(AKIKIKI)/cts.inputs
	$(call layout,akikiki,do-cts)
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=4_2_cts_report STAGE=4_cts)
	touch $@

$(AKIKIKI)/grt.done: $(AKIKIKI)/cts.done
	$(call layout,akikiki,do-grt)
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_1_grt_report STAGE=5_1_grt)
	touch $@

$(AKIKIKI)/route.done: $(AKIKIKI)/grt.done
	$(call layout,akikiki,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(AKIKIKI_RESULTS)/5_route.odb $(AKIKIKI_RESULTS)/5_route_pre_eco.odb
	touch $@

# hold repair on the extracted routes; it starts from the routed database every time it runs
$(AKIKIKI)/eco.inputs: $(AKIKIKI)/route.done FORCE
	$(call stamp,$@,flow/eco.tcl)

$(AKIKIKI)/eco.done: $(AKIKIKI)/eco.inputs $(AKIKIKI)/route.done
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco)
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=5_4_route_report STAGE=5_route)
	touch $@

# seal ring of the kit, drawn for the die
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(PIN_THREADS) klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

DIE_SIZE := $(word 3,$(shell sed -n 's/^export DIE_AREA = //p' flow/akikiki/config.mk))

$(AKIKIKI)/sealring.gds: flow/akikiki/final.mk flow/akikiki/config.mk
	mkdir -p $(dir $@)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd output=$@ > $(AKIKIKI)/sealring.log 2>&1

# the final stage reruns when its settings, the seal ring or the routed trellis change
$(AKIKIKI)/final.inputs: $(AKIKIKI)/eco.done $(TRELLIS)/final.done $(AKIKIKI)/sealring.gds FORCE
	$(call stamp,$@,flow/akikiki/final.mk $(AKIKIKI)/sealring.gds $(TRELLIS_RESULTS)/6_final.gds)

$(AKIKIKI)/final.done: $(AKIKIKI)/final.inputs $(AKIKIKI)/eco.done
	$(call layout,akikiki,do-finish do-gds)
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report STAGE=6_final)
	touch $@

include flow/fill.mk
include flow/functional_eco.mk

include flow/spare_eco.mk

$(AKIKIKI)/abstract.inputs: $(AKIKIKI)/final.done FORCE
	$(call stamp,$@,flow/abstract.tcl constraints/akikiki.sdc constraints/akikiki_views.sdc)

$(AKIKIKI)/abstract.done: $(AKIKIKI)/abstract.inputs $(AKIKIKI)/final.done
	$(call views,akikiki)
	touch $@

# hand-off views of both levels, with their checksums; HANDOFF_TOP names the flow folder of the chip
# (akikiki, or akikiki_eco after an ECO)
HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_TOP ?= akikiki
HANDOFF_TOP_RESULTS = $(FLOW_BUILD)/$(HANDOFF_TOP)/results/ihp-sg13g2/akikiki/base
# LEVEL, GDS, CONSTRAINTS, FLOW FOLDER, FINAL DEF, LEF; the netlist and its parasitics come from one
# session, so that each names the same instances. The spare list stops the hand-off on a layout without
# spares or with an incomplete module, and leaves their reach to the project checks.
handoff_level = mkdir -p $(HANDOFF)/$(1) && cp $(2) $(HANDOFF)/$(1)/$(1).gds \
  && cp $(FLOW_BUILD)/$(4)/abstract/$(1).lef $(FLOW_BUILD)/$(4)/abstract/$(1)_*.lib $(HANDOFF)/$(1)/ \
  && $(call layout,$(4),run RUN_SCRIPT=$(CURDIR)/flow/handoff_netlist.tcl RUN_LOG_NAME_STEM=6_4_handoff \
    HANDOFF_NETLIST=$(abspath $(HANDOFF))/$(1)/$(1).v HANDOFF_SPEF=$(abspath $(HANDOFF))/$(1)/$(1).spef) \
  && cp $(3) $(HANDOFF)/$(1)/ \
  && python3 scripts/spare_cells.py --level $(1) --def $(5) $(addprefix --lef ,$(6)) --items modules \
    --csv $(HANDOFF)/$(1)/$(1)_spares.csv

$(FLOW_BUILD)/handoff.inputs: FORCE
	$(call stamp,$@,flow/handoff_netlist.tcl scripts/spare_cells.py scripts/layout_reader.py \
	  constraints/trellis.sdc constraints/trellis_views.sdc \
	  constraints/akikiki.sdc constraints/akikiki_views.sdc)

$(HANDOFF)/SHA256SUMS: $(TRELLIS)/abstract.done $(FLOW_BUILD)/$(HANDOFF_TOP)/abstract.done \
  $(HANDOFF_TOP_RESULTS)/6_filled.gds $(FLOW_BUILD)/handoff.inputs
	rm -rf $(HANDOFF)
	$(call handoff_level,trellis,$(TRELLIS_RESULTS)/6_final.gds,constraints/trellis.sdc constraints/trellis_views.sdc,trellis,\
	  $(TRELLIS_RESULTS)/6_final.def,$(KIT_LEFS))
	$(call handoff_level,akikiki,$(HANDOFF_TOP_RESULTS)/6_filled.gds,constraints/akikiki.sdc constraints/akikiki_views.sdc,$(HANDOFF_TOP),\
	  $(HANDOFF_TOP_RESULTS)/6_final.def,$(TOP_LEFS))
	cd $(HANDOFF) && sha256sum */* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
	cat $@

handoff: $(HANDOFF)/SHA256SUMS

# read-back of the hand-off folder as it stands, each view in the tool that consumes it
HANDOFF_CHECK ?= build/checks/handoff
HANDOFF_LEVELS ?= trellis akikiki
HANDOFF_DEF_trellis = $(TRELLIS_RESULTS)/6_final.def
HANDOFF_DEF_akikiki = $(HANDOFF_TOP_RESULTS)/6_final.def
# codes of the timer's message for a Liberty output without arcs, which the check judges per pin
HANDOFF_ARC_MESSAGES ?=
LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

.PHONY: handoff-check handoff-check-test

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(PIN_THREADS) $(PYTHON_EXE) scripts/handoff_check.py --handoff $(HANDOFF) --chip akikiki \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(HANDOFF_DEF_$(level))) \
	  --timer $(TIMER_EXE) --lefs "$(TOP_LEFS:$(TRELLIS)/abstract/trellis.lef=)" \
	  $(foreach corner,slow typ fast,--libs "$(corner)=$(LIBS_$(corner))") \
	  --arc-messages "$(HANDOFF_ARC_MESSAGES)" --work $(HANDOFF_CHECK) | tee $(HANDOFF_CHECK)/summary.txt

# each planted fault must fail its own view with its own cause: FAULT, LEVELS, VIEW, TEXT
HANDOFF_FAULTS := $(HANDOFF_CHECK)-faults
expect_handoff_failure = $(MAKE) --no-print-directory handoff-check HANDOFF=$(abspath $(HANDOFF_FAULTS))/$(1) \
  HANDOFF_LEVELS="$(2)" HANDOFF_CHECK=$(HANDOFF_FAULTS)/$(1).check > $(HANDOFF_FAULTS)/$(1).log 2>&1; status=$$?; \
  grep -h '^FAIL $(3):' $(HANDOFF_FAULTS)/$(1).log; test $$status -ne 0 && grep -q '^FAIL $(3): .*$(4)' $(HANDOFF_FAULTS)/$(1).log

handoff-check-test:
	sh tests/cases/handoff/plant_faults.sh $(HANDOFF) $(FLOW_BUILD) $(HANDOFF_FAULTS)
	$(call expect_handoff_failure,gds_truncated,trellis,trellis/gds,KLayout stopped)
	grep '^FAIL checksums: .*trellis/trellis.gds' $(HANDOFF_FAULTS)/gds_truncated.log
	$(call expect_handoff_failure,gds_unfilled,trellis akikiki,akikiki/gds,no fill on Activ)
	$(call expect_handoff_failure,lef_truncated,trellis,trellis/lef,stopped)
	$(call expect_handoff_failure,lib_renamed,trellis,trellis/lib_slow,library trellis_fast at 1.32 V)
	$(call expect_handoff_failure,netlist_unlinked,trellis,trellis/netlist,sg13g2_sdfrbpq_missing)
	$(call expect_handoff_failure,spef_truncated,trellis,trellis/spef,drivers without parasitics)
	$(call expect_handoff_failure,sdc_renamed,trellis,trellis/sdc,core_clock)
	$(call expect_handoff_failure,spares_master,trellis,trellis/spares,listed as sg13g2_inv_2)
	@echo "PASS handoff-check-test: every planted fault failed its view"

akikiki-views: $(AKIKIKI)/abstract.done
akikiki-synth: $(AKIKIKI)/synth.done
akikiki-floorplan: $(AKIKIKI)/floorplan.done
akikiki-place: $(AKIKIKI)/place.done
akikiki-cts: $(AKIKIKI)/cts.done
akikiki-grt: $(AKIKIKI)/grt.done
akikiki-route: $(AKIKIKI)/route.done
akikiki-eco: $(AKIKIKI)/eco.done
akikiki-final: $(AKIKIKI)/final.done
akikiki-fill: $(AKIKIKI_RESULTS)/6_filled.gds

clean-flow:
	rm -rf $(FLOW_BUILD)/trellis $(FLOW_BUILD)/akikiki

# unit cell counts, from a synthesis that keeps every module
$(FLOW_BUILD)/counts/trellis.txt: $(TRELLIS)/synth.inputs
	$(call synthesize,trellis,$(RTL),,constraints/trellis.sdc,$(SLOW_LIBS),$(FLOW_BUILD)/counts/trellis,$(FLOW_BUILD)/counts/trellis,1)
	python3 scripts/cell_counts.py --depth 1 $(FLOW_BUILD)/counts/trellis/trellis.v > $@

$(FLOW_BUILD)/counts/akikiki.txt: $(AKIKIKI)/synth.inputs
	$(call synthesize,akikiki,$(RTL),trellis,constraints/akikiki.sdc,$(TOP_SLOW_LIBS),$(FLOW_BUILD)/counts/akikiki,$(FLOW_BUILD)/counts/akikiki,1)
	python3 scripts/cell_counts.py --depth 2 --skip trellis $(FLOW_BUILD)/counts/akikiki/akikiki.v > $@

counts: $(FLOW_BUILD)/counts/trellis.txt $(FLOW_BUILD)/counts/akikiki.txt
	cat $^

# floorplan and scan targets of the placed levels
TRELLIS_SCAN_CHAINS := $(TRELLIS)/reports/ihp-sg13g2/trellis/base/scan_chains.txt

trellis-check: $(TRELLIS)/place.done
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/check_plan.tcl RUN_LOG_NAME_STEM=3_8_check_plan \
	  CHECK_DB=$(TRELLIS_RESULTS)/3_place.odb)

akikiki-check: $(AKIKIKI)/place.done trellis-check
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/check_plan.tcl RUN_LOG_NAME_STEM=3_8_check_plan \
	  CHECK_DB=$(AKIKIKI_RESULTS)/3_place.odb \
	  TRELLIS_CELL_AREA=$(TRELLIS)/reports/ihp-sg13g2/trellis/base/cell_area.txt TRELLIS_SCAN_CHAINS=$(TRELLIS_SCAN_CHAINS))

check: trellis-check akikiki-check

# the check must find the faults planted in a copy of the placed top
check-plan-test: $(AKIKIKI)/place.done
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_floorplan.tcl RUN_LOG_NAME_STEM=test_bad_floorplan \
	  CHECK_DB=$(AKIKIKI_RESULTS)/3_place.odb BAD_DB=$(AKIKIKI)/bad_floorplan.odb)
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/check_plan.tcl RUN_LOG_NAME_STEM=test_check_plan \
	  CHECK_DB=$(AKIKIKI)/bad_floorplan.odb \
	  TRELLIS_CELL_AREA=$(TRELLIS)/reports/ihp-sg13g2/trellis/base/cell_area.txt TRELLIS_SCAN_CHAINS=$(TRELLIS_SCAN_CHAINS)) > $(AKIKIKI)/bad_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(AKIKIKI)/bad_floorplan.log; \
	  test $$status -ne 0 && grep -q '^FAIL keepout_cells' $(AKIKIKI)/bad_floorplan.log \
	    && grep -q '^FAIL scan_registers' $(AKIKIKI)/bad_floorplan.log \
	    && grep -q '^FAIL macro_.*R90' $(AKIKIKI)/bad_floorplan.log \
	    && grep -q '^FAIL outline' $(AKIKIKI)/bad_floorplan.log \
	    && grep -q '^FAIL pad_names_left: 15 of 16 .*u_pads/pad_east_vdd_0 at position 6' $(AKIKIKI)/bad_floorplan.log

# the scan checks must find the chain faults planted in a copy of the placed top
scan-check-test: $(AKIKIKI)/place.done trellis-check
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_scan_chain.tcl RUN_LOG_NAME_STEM=test_bad_scan_chain \
	  CHECK_DB=$(AKIKIKI_RESULTS)/3_place.odb BAD_DB=$(AKIKIKI)/bad_scan_chain.odb)
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/check_plan.tcl RUN_LOG_NAME_STEM=test_scan_check \
	  CHECK_DB=$(AKIKIKI)/bad_scan_chain.odb \
	  TRELLIS_CELL_AREA=$(TRELLIS)/reports/ihp-sg13g2/trellis/base/cell_area.txt TRELLIS_SCAN_CHAINS=$(TRELLIS_SCAN_CHAINS)) \
	  > $(AKIKIKI)/bad_scan_chain.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) scan' $(AKIKIKI)/bad_scan_chain.log; \
	  test $$status -ne 0 && grep -q '^FAIL scan_edges_0' $(AKIKIKI)/bad_scan_chain.log \
	    && grep -q '^FAIL scan_chain_1' $(AKIKIKI)/bad_scan_chain.log \
	    && grep -q '^FAIL scan_coverage' $(AKIKIKI)/bad_scan_chain.log \
	    && grep -q '^FAIL scan_balance' $(AKIKIKI)/bad_scan_chain.log

# layout pictures of the placed levels, from their DEF
PICTURE_LEFS := $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef
TOP_PICTURE_LEFS := $(PICTURE_LEFS) $(PLATFORM_LEF_DIR)/sg13g2_io.lef $(PLATFORM_LEF_DIR)/bondpad_70x70.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef $(TRELLIS)/abstract/trellis.lef

runs/%-trellis-placed.png: $(TRELLIS)/place.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(TRELLIS_RESULTS)/3_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(TRELLIS)/picture.log 2>&1

runs/%-trellis-routed.png: $(TRELLIS)/final.done
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(TRELLIS_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=1.0 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(TRELLIS)/picture.log 2>&1

runs/%-akikiki-placed.png: $(AKIKIKI)/place.done
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(AKIKIKI_RESULTS)/3_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(AKIKIKI)/picture.log 2>&1

runs/%-akikiki-routed.png: $(AKIKIKI)/final.done
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(AKIKIKI_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(AKIKIKI)/picture.log 2>&1

# flow rules of the placed levels: constraint names, unconstrained endpoints, macros, legality and supplies
trellis-place-check: $(TRELLIS)/place.done
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/placed_checks.tcl RUN_LOG_NAME_STEM=3_9_placed_checks)

akikiki-place-check: $(AKIKIKI)/place.done
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/placed_checks.tcl RUN_LOG_NAME_STEM=3_9_placed_checks)

# the placement checks must find the faults planted in a copy of the placed trellis
place-check-test: $(TRELLIS)/place.done
	rm -rf $(TRELLIS)/bad_placement
	mkdir -p $(TRELLIS)/bad_placement
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/tests/cases/bad_placement.tcl RUN_LOG_NAME_STEM=test_bad_placement \
	  SRAM_LEF=$(SRAM_DIR)/lef/$(SRAM).lef CHECK_DB=$(TRELLIS_RESULTS)/3_place.odb BAD_DB=$(TRELLIS)/bad_placement/3_place.odb \
	  BAD_SDC=$(TRELLIS)/bad_placement/3_place.sdc BAD_LOGS=$(TRELLIS)/bad_placement/logs)
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/placed_checks.tcl RUN_LOG_NAME_STEM=test_placed_checks \
	  ADDITIONAL_LEFS=$(SRAM_DIR)/lef/$(SRAM).lef CHECK_DB=$(TRELLIS)/bad_placement/3_place.odb \
	  CHECK_SDC=$(TRELLIS)/bad_placement/3_place.sdc CHECK_LOGS=$(TRELLIS)/bad_placement/logs) > $(TRELLIS)/bad_placement.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(TRELLIS)/bad_placement.log; \
	  test $$status -ne 0 && grep -q '^FAIL constraint_names' $(TRELLIS)/bad_placement.log \
	    && grep -q '^FAIL constrained' $(TRELLIS)/bad_placement.log \
	    && grep -q '^FAIL macros' $(TRELLIS)/bad_placement.log \
	    && grep -q '^FAIL supply_pins' $(TRELLIS)/bad_placement.log

# equivalence of the placed trellis netlist and the RTL, with the scan enable held low
TRELLIS_SOURCES := $(PACKAGES) $(addprefix $(RTL_DIR)/,trellis_branch.sv trellis_acs.sv trellis_best.sv trellis_survivor.sv trellis.sv)

$(TRELLIS_RESULTS)/3_place.v: $(TRELLIS)/place.done flow/write_netlist.tcl
	$(call layout,trellis,run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_10_write_netlist)

$(AKIKIKI_RESULTS)/3_place.v: $(AKIKIKI)/place.done flow/write_netlist.tcl
	$(call layout,akikiki,run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=3_10_write_netlist)

# The clock gates are read as enables. Their test pins also open them while rst_n is low, which the
# checker does not pair with the registers' asynchronous reset, so rst_n is held high: the proof
# covers the function out of reset, and the reset itself is left to sign-off's comparisons.
trellis-equivalence: $(TRELLIS_RESULTS)/3_place.v
	$(call equivalence,trellis,$(TRELLIS_SOURCES),$<,$(SLOW_LIBS),$(TRELLIS)/equivalence,scan_en: 0$(comma) rst_n: 1,scan_out,$(TRELLIS)/synth/reports/hints)

# scan shift through every chain of the placed netlists
SCAN_SHIFT := $(FLOW_BUILD)/scan_shift

scan-shift: $(TRELLIS_RESULTS)/3_place.v $(AKIKIKI_RESULTS)/3_place.v
	sh tests/cases/scan_shift/shift.sh trellis $(TRELLIS_RESULTS)/3_place.v $(TRELLIS_RESULTS)/scan_chains.txt $(SCAN_SHIFT)/trellis
	sh tests/cases/scan_shift/shift.sh akikiki $(AKIKIKI_RESULTS)/3_place.v $(AKIKIKI_RESULTS)/scan_chains.txt $(SCAN_SHIFT)/akikiki \
	  $(TRELLIS_RESULTS)/3_place.v

# the shift must fail at both drive times on a copy of the trellis netlist with a register cut out of
# one chain and an inverter put into the other, and the capture check on a copy with scan_en tied high
scan-shift-test: $(TRELLIS_RESULTS)/3_place.v
	mkdir -p $(SCAN_SHIFT)/broken $(SCAN_SHIFT)/stuck
	python3 tests/cases/scan_shift/break_chain.py $(TRELLIS_RESULTS)/3_place.v $(TRELLIS_RESULTS)/scan_chains.txt \
	  $(SCAN_SHIFT)/broken/trellis.v
	! sh tests/cases/scan_shift/shift.sh trellis $(SCAN_SHIFT)/broken/trellis.v $(TRELLIS_RESULTS)/scan_chains.txt \
	  $(SCAN_SHIFT)/broken > $(SCAN_SHIFT)/broken.log
	sed "s/(scan_en)/(1'b1)/" $(TRELLIS_RESULTS)/3_place.v > $(SCAN_SHIFT)/stuck/trellis.v
	! sh tests/cases/scan_shift/shift.sh trellis $(SCAN_SHIFT)/stuck/trellis.v $(TRELLIS_RESULTS)/scan_chains.txt \
	  $(SCAN_SHIFT)/stuck > $(SCAN_SHIFT)/stuck.log
	for drive in 8 12; do \
	  grep -q 'chain 0: .* came out whole after' $(SCAN_SHIFT)/broken/drive_$${drive}ns/run.log && \
	  grep -q 'chain 1: 512 of 512 bits lost or flipped' $(SCAN_SHIFT)/broken/drive_$${drive}ns/run.log && \
	  grep -q "FAIL scan_shift trellis at $$drive ns: .* lost or flipped" $(SCAN_SHIFT)/broken/drive_$${drive}ns/run.log && \
	  grep -q "FAIL scan_shift trellis at $$drive ns: the capture cycle changed 0 and 0 bits" \
	    $(SCAN_SHIFT)/stuck/drive_$${drive}ns/run.log || exit 1; \
	done

# the routed chip that the final checks read: the layout's by default, an ECO's with
# CHIP_WORK=$(ECO) CHIP_RESULTS=$(ECO_RESULTS)
CHIP_WORK ?= $(AKIKIKI)
CHIP_RESULTS ?= $(AKIKIKI_RESULTS)

# scan shift through every chain of the routed netlists
scan-shift-final: $(TRELLIS)/final.done $(CHIP_WORK)/final.done
	sh tests/cases/scan_shift/shift.sh trellis $(TRELLIS_RESULTS)/6_final.v $(TRELLIS_RESULTS)/scan_chains.txt $(SCAN_SHIFT)/trellis-final
	sh tests/cases/scan_shift/shift.sh akikiki $(CHIP_RESULTS)/6_final.v $(CHIP_RESULTS)/scan_chains.txt $(SCAN_SHIFT)/akikiki-final \
	  $(TRELLIS_RESULTS)/6_final.v

# four-state reset check of the routed netlists
xcheck-final: $(TRELLIS)/final.done $(CHIP_WORK)/final.done
	FLOW_BUILD=$(FLOW_BUILD) XCHECK_TOP_NETLIST=$(CHIP_RESULTS)/6_final.v $(PIN_THREADS) sh tests/cases/xcheck/xcheck.sh final

# combining loop latency on the routed netlists
loop-latency-final: $(TRELLIS)/final.done $(CHIP_WORK)/final.done
	sh tests/cases/loop_latency/netlist.sh $(CHIP_RESULTS)/6_final.v $(TRELLIS_RESULTS)/6_final.v $(FLOW_BUILD)/loop_latency

# Sign-off from the sources: both levels are built to their hand-off views, each is judged by the
# sign-off command, and the project checks run on those runs. Every step runs whatever an earlier
# one gave, and the target fails at the end if any did.
SIGNOFF_OUT := build/signoff
SIGNOFF_ARGS ?=
CHIP_CONFIG := signoff/akikiki.toml
CHIP_SIGNOFF := $(SIGNOFF_OUT)/akikiki
CHIP_GDS := $(AKIKIKI_RESULTS)/6_filled.gds
SIGNOFF_STEPS := handoff handoff-check trellis-signoff akikiki-signoff project-checks chip-timing \
  scan-shift-final xcheck-final loop-latency-final previous-release-bench

trellis-signoff:
	$(PIN_THREADS) signoff run signoff/trellis.toml -j $(THREADS) -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT)/trellis $(SIGNOFF_ARGS)

akikiki-signoff: $(CHIP_GDS)
	$(PIN_THREADS) signoff run $(CHIP_CONFIG) -j $(THREADS) -D flow=$(FLOW_BUILD) \
	  -D trellis_signoff=$(SIGNOFF_OUT)/trellis --out $(CHIP_SIGNOFF) $(SIGNOFF_ARGS)

# the release bars on the build that make signoff left; a release run can't write the record, so
# make signoff with SIGNOFF_ARGS=--record comes first
release-check:
	$(PIN_THREADS) signoff run signoff/trellis.toml -j $(THREADS) -D flow=$(FLOW_BUILD) --out $(SIGNOFF_OUT)/trellis-release --release
	$(PIN_THREADS) signoff run $(CHIP_CONFIG) -j $(THREADS) -D flow=$(FLOW_BUILD) \
	  -D trellis_signoff=$(SIGNOFF_OUT)/trellis --out $(CHIP_SIGNOFF)-release --release

# The bench on release 1.7's RTL, which is rtl/ at tag v1.7 (commit f7b6412): exactly the runs in
# tests/cases/previous_release/failures.txt must fail, each on a fault that this release mends.
PREVIOUS_RELEASE_COMMIT := f7b6412
PREVIOUS_RELEASE := build/previous_release

previous-release-bench:
	rm -rf $(PREVIOUS_RELEASE)
	mkdir -p $(PREVIOUS_RELEASE)/src
	git archive $(PREVIOUS_RELEASE_COMMIT) rtl | tar -x -C $(PREVIOUS_RELEASE)/src
	cp -r design.json tb signoff doc model $(PREVIOUS_RELEASE)/src/
	! (cd $(PREVIOUS_RELEASE)/src && $(PIN_THREADS) signoff run signoff/akikiki.toml -j $(THREADS) --only design,bench \
	  --out $(abspath $(PREVIOUS_RELEASE))/bench) > $(PREVIOUS_RELEASE)/bench.log 2>&1
	grep -E '^ *(PASS|FAIL) +bench|^ *fail ' $(PREVIOUS_RELEASE)/bench.log
	grep -oE '^ *fail +run/[^:]+' $(PREVIOUS_RELEASE)/bench.log | awk '{print $$2}' | sort > $(PREVIOUS_RELEASE)/failed.txt
	grep -v '^#' tests/cases/previous_release/failures.txt | sort | diff - $(PREVIOUS_RELEASE)/failed.txt

.PHONY: previous-release-bench

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step TRELLIS_SIGNOFF=$(SIGNOFF_OUT)/trellis AKIKIKI_SIGNOFF=$(CHIP_SIGNOFF) \
	    > $(SIGNOFF_OUT)/$$step.log 2>&1 || failed="$$failed $$step"; \
	  tail -3 $(SIGNOFF_OUT)/$$step.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff steps failed:$$failed"; exit 1; fi; echo "signoff steps passed"

# continuous integration: each step stops the run when it fails
SIGNOFF_CI := build/signoff-ci
UNIT_TESTS := $(sort $(wildcard tests/cases/*/run.sh))

ci:
	$(PIN_THREADS) signoff run signoff/akikiki.toml -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_CI)/bench
	python3 model/demod.py --check
	failed=""; for test in $(UNIT_TESTS); do echo "== $$test"; sh $$test || failed="$$failed $$test"; done; \
	  if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
	$(MAKE) --no-print-directory trellis-synth akikiki-synth && $(PIN_THREADS) sh tests/cases/xcheck/xcheck.sh rtl synth
	$(MAKE) --no-print-directory trellis-place-check
	$(MAKE) --no-print-directory trellis-equivalence
	$(PIN_THREADS) signoff run signoff/trellis.toml -j $(THREADS) --early $(TRELLIS_RESULTS)/3_place.def --out $(SIGNOFF_CI)/trellis-early
	$(MAKE) --no-print-directory trellis-views akikiki-synth
	$(MAKE) --no-print-directory akikiki-place-check
	$(PIN_THREADS) signoff run signoff/akikiki.toml -j $(THREADS) --early $(AKIKIKI_RESULTS)/3_place.def --out $(SIGNOFF_CI)/akikiki-early
	$(MAKE) --no-print-directory trellis-check akikiki-check
	$(MAKE) --no-print-directory scan-shift

# project checks on the sign-off runs
include scripts/checks.mk
