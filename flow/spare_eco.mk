# Metal-only ECO on the spare cells of a routed release: make spare-eco-final SPARE_ECO_CHANGE=FOLDER,
# where FOLDER holds rtl.patch (the RTL change), registers.txt (the registers whose fan-in cones or
# load conditions change) and, for a change that ships, check.patch (its bench and model), the
# bench runs that the release's RTL must fail (release_failures.txt) and the checksums of the
# release's final DEFs (base.sha256). The patched copy is synthesized from the spare kinds alone,
# and its new cones are wired into free spares of the release's final database. The ECO has its own
# sign-off configuration, signoff/akikiki_spare_eco.toml.
SPARE_ECO_CHANGE ?=
ifneq ($(SPARE_ECO_CHANGE),)
SPARE_ECO := $(FLOW_BUILD)/akikiki_spare_eco
SPARE_ECO_RESULTS := $(SPARE_ECO)/results/ihp-sg13g2/akikiki/base
SPARE_ECO_REPORTS := $(SPARE_ECO)/reports/ihp-sg13g2/akikiki/base
SPARE_ECO_WORK ?= build/spare_eco
SPARE_ECO_SRC := $(SPARE_ECO_WORK)/src
SPARE_ECO_RELEASE_SRC := $(SPARE_ECO_WORK)/release-src
SPARE_ECO_RTL := $(patsubst $(RTL_DIR)/%,$(SPARE_ECO_SRC)/rtl/%,$(RTL))

# the release's flow folder, whose final database takes the change
SPARE_ECO_RELEASE ?= $(AKIKIKI)
SPARE_ECO_RELEASE_RESULTS := $(SPARE_ECO_RELEASE)/results/ihp-sg13g2/akikiki/base

# Largest Manhattan distance, in um, from the place that a new cell would take to the spare that
# it gets. Spare modules stand about 290 um apart on a side, so 400 um reaches several of them.
SPARE_ECO_REACH ?= 400

SPARE_ECO_CHECK_PATCH := $(wildcard $(SPARE_ECO_CHANGE)/check.patch)
SPARE_ECO_CHECK_SRC := $(SPARE_ECO_WORK)/check-src

# patched copy of the sources, a copy without the patches for the comparison that must fail, and a
# copy with the bench change alone, on which the release's RTL must fail
$(SPARE_ECO_WORK)/sources.inputs: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(SPARE_ECO_CHANGE)/rtl.patch $(SPARE_ECO_CHECK_PATCH) scripts/eco_design.py flow/functional_eco.mk \
	  flow/spare_eco.mk)

$(SPARE_ECO_WORK)/src.done: $(SPARE_ECO_WORK)/sources.inputs
	$(call patched_copy,$(SPARE_ECO_SRC),$(SPARE_ECO_CHECK_PATCH) $(SPARE_ECO_CHANGE)/rtl.patch)

$(SPARE_ECO_WORK)/release-src.done: $(SPARE_ECO_WORK)/sources.inputs
	$(call patched_copy,$(SPARE_ECO_RELEASE_SRC),)

$(SPARE_ECO_WORK)/check-src.done: $(SPARE_ECO_WORK)/sources.inputs
	$(call patched_copy,$(SPARE_ECO_CHECK_SRC),$(SPARE_ECO_CHECK_PATCH))

# Synthesis of the new RTL with every combinational cell that no spare module holds, and every
# drive above the weakest, on the dont-use list, so that the new cones are built of spare kinds.
# Clock gating keeps the release's settings, and the cone step compares the copy's gates with the
# release's. Leaving the changed registers ungated instead would not serve, because in the layout
# they stay behind the release's gate, whose old enable would still hold them.
SPARE_ECO_DONT_USE := sg13g2_a21o_* sg13g2_a21oi_2 sg13g2_a221oi_* sg13g2_a22oi_* sg13g2_and* sg13g2_buf_2 \
  sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16 sg13g2_mux2_2 \
  sg13g2_mux4_* sg13g2_nand2_2 sg13g2_nand2b_* sg13g2_nand3* sg13g2_nand4_* sg13g2_nor2_2 sg13g2_nor2b_* \
  sg13g2_nor3_* sg13g2_nor4_* sg13g2_or* sg13g2_xnor2_* sg13g2_xor2_*

# the gates are chosen on the release's workload activity, as the release's were
SPARE_ECO_ACTIVITY := $(dir $(SPARE_ECO_RELEASE))activity/workload.vcd

$(SPARE_ECO)/synth.inputs: $(SPARE_ECO_WORK)/src.done $(SPARE_ECO_ACTIVITY) FORCE
	$(call stamp,$@,$(SPARE_ECO_RTL) constraints/akikiki.sdc tools/synth.tcl tools/tools.mk scripts/gate_test_pins.py \
	  flow/spare_eco.mk $(SPARE_ECO_ACTIVITY))

$(SPARE_ECO)/synth.done: SYNTH_DONT_USE += $(SPARE_ECO_DONT_USE)
$(SPARE_ECO)/synth.done: SYNTH_ACTIVITY := $(SPARE_ECO_ACTIVITY)
$(SPARE_ECO)/synth.done: $(SPARE_ECO)/synth.inputs
	$(call synthesize,akikiki,$(SPARE_ECO_RTL),trellis,constraints/akikiki.sdc,$(TOP_SLOW_LIBS),$(SPARE_ECO)/synth,$(SPARE_ECO)/synth/reports,0)
	touch $@

$(SPARE_ECO)/cones.tcl: $(SPARE_ECO)/synth.done flow/eco_cones.py $(SPARE_ECO_CHANGE)/registers.txt \
  $(SPARE_ECO_RELEASE)/synth.done
	python3 flow/eco_cones.py --netlist $(SPARE_ECO)/synth/akikiki.v --release $(SPARE_ECO_RELEASE)/synth/akikiki.v \
	  $(addprefix --lef ,$(ECO_CONE_LEFS)) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --registers $(SPARE_ECO_CHANGE)/registers.txt \
	  --output $@ | tee $(SPARE_ECO)/cones.log

# the ECO on a copy of the release's final database
$(SPARE_ECO)/reach.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "$(SPARE_ECO_REACH)" | cmp -s - $@ || echo "$(SPARE_ECO_REACH)" > $@

$(SPARE_ECO)/eco.inputs: $(SPARE_ECO)/cones.tcl $(SPARE_ECO)/reach.txt $(SPARE_ECO_RELEASE)/final.done FORCE
	$(call stamp,$@,flow/spare_eco.tcl flow/eco_common.tcl $(SPARE_ECO)/cones.tcl $(SPARE_ECO)/reach.txt \
	  $(SPARE_ECO_RELEASE_RESULTS)/6_final.odb)

$(SPARE_ECO)/eco.done: $(SPARE_ECO)/eco.inputs
	mkdir -p $(SPARE_ECO_RESULTS)
	cp $(SPARE_ECO_RELEASE_RESULTS)/6_final.odb $(SPARE_ECO_RESULTS)/5_6_spare_start.odb
	cp $(SPARE_ECO_RELEASE_RESULTS)/6_final.sdc $(SPARE_ECO_RESULTS)/5_6_spare_start.sdc
	$(call layout,akikiki_spare_eco,run RUN_SCRIPT=$(CURDIR)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_6_spare_eco \
	  ECO_CONES=$(SPARE_ECO)/cones.tcl SPARE_ECO_REACH=$(SPARE_ECO_REACH))
	cp $(SPARE_ECO_RESULTS)/5_6_spare_eco.odb $(SPARE_ECO_RESULTS)/5_route.odb
	cp $(SPARE_ECO_RESULTS)/5_6_spare_start.sdc $(SPARE_ECO_RESULTS)/5_route.sdc
	cp $(SPARE_ECO_RELEASE_RESULTS)/scan_chains.txt $(SPARE_ECO_RESULTS)/scan_chains.txt
	touch $@

# the final stage and the fill, as in the release
$(SPARE_ECO)/sealring.gds: $(SPARE_ECO_RELEASE)/sealring.gds
	cp $< $@

$(SPARE_ECO)/final.done: $(SPARE_ECO)/eco.done $(SPARE_ECO)/sealring.gds
	$(call layout,akikiki_spare_eco,do-finish do-gds)
	$(call layout,akikiki_spare_eco,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report STAGE=6_final)
	touch $@

$(eval $(call fill_rules,$(SPARE_ECO),$(SPARE_ECO_RESULTS)))

# timing views of the chip after the ECO, each corner in a session of its own
$(SPARE_ECO)/abstract.inputs: $(SPARE_ECO)/final.done FORCE
	$(call stamp,$@,flow/abstract.tcl constraints/akikiki.sdc constraints/akikiki_views.sdc)

$(SPARE_ECO)/abstract.done: $(SPARE_ECO)/abstract.inputs $(SPARE_ECO)/final.done
	$(call views,akikiki_spare_eco)
	touch $@

spare-eco-sources: $(SPARE_ECO_WORK)/src.done
spare-eco-views: $(SPARE_ECO)/abstract.done
spare-eco-synth: $(SPARE_ECO)/synth.done
spare-eco-cones: $(SPARE_ECO)/cones.tcl
spare-eco-route: $(SPARE_ECO)/eco.done
spare-eco-final: $(SPARE_ECO)/final.done
spare-eco-fill: $(SPARE_ECO_RESULTS)/6_filled.gds

.PHONY: spare-eco-sources spare-eco-views spare-eco-synth spare-eco-cones spare-eco-route spare-eco-final spare-eco-fill

# picture of the routed chip after the ECO
runs/%-akikiki-spare-eco-routed.png: $(SPARE_ECO)/final.done
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(SPARE_ECO_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(SPARE_ECO)/picture.log 2>&1

# sign-off of the ECO, one run for each group of checks
SPARE_ECO_CONFIG := signoff/akikiki_spare_eco.toml
SPARE_ECO_SIGNOFF := build/signoff/spare-eco

spare-eco-frozen: $(SPARE_ECO)/final.done
	$(PIN_THREADS) signoff run $(SPARE_ECO_CONFIG) -j $(THREADS) --only frozen --out $(SPARE_ECO_SIGNOFF)-frozen

spare-eco-equivalence: $(SPARE_ECO)/final.done $(SPARE_ECO_WORK)/src.done
	$(PIN_THREADS) signoff run $(SPARE_ECO_CONFIG) -j $(THREADS) --only equiv,rtl --out $(SPARE_ECO_SIGNOFF)-equivalence

# the ECO's netlist against the release's RTL and synthesis: both comparisons must fail
spare-eco-equivalence-on-release: $(SPARE_ECO)/final.done $(SPARE_ECO_WORK)/release-src.done
	! $(PIN_THREADS) signoff run $(SPARE_ECO_CONFIG) -j $(THREADS) --only equiv,rtl \
	  -D eco_src=$(SPARE_ECO_RELEASE_SRC) -D eco_synth=$(SPARE_ECO_RELEASE)/synth/akikiki.v \
	  --out $(SPARE_ECO_SIGNOFF)-on-release > $(SPARE_ECO_WORK)/on-release.log 2>&1
	grep -E '^ *(PASS|FAIL) ' $(SPARE_ECO_WORK)/on-release.log
	grep -q -E '^ *FAIL +equiv ' $(SPARE_ECO_WORK)/on-release.log && grep -q -E '^ *FAIL +rtl ' $(SPARE_ECO_WORK)/on-release.log

.PHONY: spare-eco-frozen spare-eco-equivalence spare-eco-equivalence-on-release

# base layers of the ECO's final GDS against the release's, and of a copy with one cell moved by
# one site, which must fail
SPARE_ECO_MOVED := $(SPARE_ECO_WORK)/moved_cell

spare-eco-base-layers: $(SPARE_ECO_RESULTS)/6_filled.gds $(SPARE_ECO_RELEASE_RESULTS)/6_filled.gds
	$(MAKE) --no-print-directory base-layers BASE_GDS=$(SPARE_ECO_RELEASE_RESULTS)/6_filled.gds \
	  ECO_GDS=$(SPARE_ECO_RESULTS)/6_filled.gds

spare-eco-moved-cell-test: $(SPARE_ECO_RESULTS)/6_filled.gds
	rm -rf $(SPARE_ECO_MOVED)
	$(PIN_THREADS) $(PYTHON_EXE) tests/cases/base_layers/make_copies.py $(SPARE_ECO_RESULTS)/6_filled.gds $(SPARE_ECO_MOVED)
	$(MAKE) --no-print-directory base-layers BASE_GDS=$(SPARE_ECO_RELEASE_RESULTS)/6_filled.gds \
	  ECO_GDS=$(SPARE_ECO_MOVED)/moved_cell.gds > $(SPARE_ECO_MOVED).log 2>&1; status=$$?; \
	  grep -h '^FAIL base_layers' $(SPARE_ECO_MOVED).log; test $$status -ne 0 && grep -q '^FAIL base_layers' $(SPARE_ECO_MOVED).log

# the stage must stop, naming the cell, its kind and the nearest free spare, when nothing is in reach
spare-eco-reach-test: $(SPARE_ECO)/eco.done
	! $(call layout,akikiki_spare_eco,run RUN_SCRIPT=$(CURDIR)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=5_6_spare_reach_test \
	  ECO_CONES=$(SPARE_ECO)/cones.tcl SPARE_ECO_REACH=5) > $(SPARE_ECO)/reach_test.log 2>&1
	grep -h 'FAIL eco_cell_.*: the nearest free spare, spare_.* um away, beyond the reach of 5 um' \
	  $(SPARE_ECO_REPORTS)/5_6_spare_reach_test.rpt

# The change's bench on the release's RTL: exactly the runs in FOLDER/release_failures.txt must fail.
SPARE_ECO_CHECK_OUT := $(SPARE_ECO_SIGNOFF)-check-on-release

spare-eco-check-on-release: $(SPARE_ECO_WORK)/check-src.done
	test -f $(SPARE_ECO_CHANGE)/release_failures.txt
	! $(PIN_THREADS) signoff run $(SPARE_ECO_CONFIG) -j $(THREADS) --only bench -D eco_src=$(SPARE_ECO_CHECK_SRC) \
	  --out $(SPARE_ECO_CHECK_OUT) > $(SPARE_ECO_WORK)/check-on-release.log 2>&1
	grep -E '^ *(PASS|FAIL) +bench|^ *fail ' $(SPARE_ECO_WORK)/check-on-release.log
	grep -oE '^ *fail +run/[^:]+' $(SPARE_ECO_WORK)/check-on-release.log | awk '{print $$2}' | sort > $(SPARE_ECO_WORK)/check-on-release.failed
	grep -v '^#' $(SPARE_ECO_CHANGE)/release_failures.txt | sort | diff - $(SPARE_ECO_WORK)/check-on-release.failed

# the release's final DEFs, rebuilt from the sources, against the checksums of the release
base-checksums: $(AKIKIKI)/final.done $(TRELLIS)/final.done
	test -f $(SPARE_ECO_CHANGE)/base.sha256
	cd $(FLOW_BUILD) && grep -v '^#' $(CURDIR)/$(SPARE_ECO_CHANGE)/base.sha256 | sha256sum --check

.PHONY: spare-eco-base-layers spare-eco-moved-cell-test spare-eco-reach-test spare-eco-check-on-release base-checksums
endif

# The planted change on a gated register (tests/cases/metal_eco_gated) takes the response data's
# load condition apart from that of the response status, which shares its gate in the release. The
# cone step must refuse it, naming the registers and both gates, in a folder of its own.
SPARE_ECO_GATED_WORK ?= build/spare_eco_gated

spare-eco-gated-test:
	@mkdir -p $(SPARE_ECO_GATED_WORK)
	! $(MAKE) --no-print-directory spare-eco-cones SPARE_ECO_CHANGE=tests/cases/metal_eco_gated \
	  SPARE_ECO_WORK=$(SPARE_ECO_GATED_WORK) SPARE_ECO=$(FLOW_BUILD)/akikiki_spare_eco_gated \
	  > $(SPARE_ECO_GATED_WORK)/cones_test.log 2>&1
	grep -E '^eco_cones: FAIL register u_core/u_spi/rsp_data_held\[0\]\S* and 31 other listed registers: the change moves their load condition, which in the release is the enable of clock gate \S+, shared by 41 registers on [0-9]+ gates?, and in the patched copy that of \S+, shared by 32 registers on [0-9]+ gates?; a metal-only change cannot split or join clock gates$$' \
	  $(SPARE_ECO_GATED_WORK)/cones_test.log

.PHONY: spare-eco-gated-test

# The planted change on a gate's enable (tests/cases/metal_eco_enable) leaves the held SPI response
# unloaded on a busy response, for all the registers that share its gate. The cone step must build
# the new enable on spares and move the gate's enable pin to it.
SPARE_ECO_ENABLE_WORK ?= build/spare_eco_enable

spare-eco-enable-test:
	@mkdir -p $(SPARE_ECO_ENABLE_WORK)
	$(MAKE) --no-print-directory spare-eco-cones SPARE_ECO_CHANGE=tests/cases/metal_eco_enable \
	  SPARE_ECO_WORK=$(SPARE_ECO_ENABLE_WORK) SPARE_ECO=$(FLOW_BUILD)/akikiki_spare_eco_enable \
	  > $(SPARE_ECO_ENABLE_WORK)/cones_test.log 2>&1
	grep -E '^eco_cones: .*u_core/u_spi/clockgate\S*.*changed, built anew on its gates' $(SPARE_ECO_ENABLE_WORK)/cones_test.log
	grep -E '^eco_cones: 41 registers, 1 clock gate enables' $(SPARE_ECO_ENABLE_WORK)/cones_test.log

.PHONY: spare-eco-enable-test
