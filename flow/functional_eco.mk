# sources that an ECO copies and patches, and the cell views of its cone finder; a copy's
# design.json serves the tests that run inside it, and signoff_design.json, with paths from the
# project's root, the sign-off configuration
ECO_SOURCES := $(RTL) $(sort $(wildcard tb/*.sv model/*.py model/*.txt)) $(shell find tests/cases -type f | sort) design.json \
  tools/simulate tools/simulate_netlist
ECO_CONE_LEFS := $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef $(PLATFORM_LEF_DIR)/sg13g2_io.lef \
  $(SRAM_DIR)/lef/$(SRAM).lef $(TRELLIS)/abstract/trellis.lef

# FOLDER, PATCHES
define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r --parents $(ECO_SOURCES) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/eco_design.py $(1)/design.json $(1) $(1)/signoff_design.json
	touch $@
endef

# A functional ECO on the routed top of the release in build/flow/akikiki, kept for the next one:
# make eco-final ECO_NAME=NAME, with eco/NAME/check.patch (the failing test), eco/NAME/fix.patch (the
# RTL change) and eco/NAME/registers.txt (the registers whose fan-in cones are replaced), and the ECO's
# own sign-off configuration, signoff/akikiki_eco.toml, with a [frozen] table against the release's
# final DEF. The release's sources stay as they are; the patches are applied to a copy, whose
# synthesis gives the new cones.
ECO_NAME ?=
ifneq ($(ECO_NAME),)
ECO_PATCHES := eco/$(ECO_NAME)/check.patch eco/$(ECO_NAME)/fix.patch
ECO_SRC := build/eco/src
ECO_RTL := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO := $(FLOW_BUILD)/akikiki_eco
ECO_RESULTS := $(ECO)/results/ihp-sg13g2/akikiki/base

# patched copy of the sources
build/eco/sources.inputs: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py flow/functional_eco.mk)

build/eco/sources.done: build/eco/sources.inputs
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

eco-sources: build/eco/sources.done

# The ECO's bench on the release's RTL: a copy with the check patch alone, whose bench must fail
ECO_CHECK_SRC := build/eco/check-only

build/eco/check-only.done: build/eco/sources.inputs
	$(call patched_copy,$(ECO_CHECK_SRC),eco/$(ECO_NAME)/check.patch)

eco-check-on-release: build/eco/check-only.done
	! $(PIN_THREADS) signoff run signoff/akikiki_eco.toml -j $(THREADS) --only bench -D eco_src=$(ECO_CHECK_SRC) \
	  --out build/signoff/eco-check-release > build/eco/check-on-release.log 2>&1
	grep -E '^(PASS|FAIL) ' build/eco/check-on-release.log

# synthesis of the new RTL, as the top's own, clock gating included, on the release's workload activity
$(ECO)/synth.inputs: build/eco/sources.done $(SYNTH_ACTIVITY) FORCE
	$(call stamp,$@,$(ECO_RTL) constraints/akikiki.sdc tools/synth.tcl tools/tools.mk scripts/gate_test_pins.py \
	  $(SYNTH_ACTIVITY))

$(ECO)/synth.done: $(ECO)/synth.inputs
	$(call synthesize,akikiki,$(ECO_RTL),trellis,constraints/akikiki.sdc,$(TOP_SLOW_LIBS),$(ECO)/synth,$(ECO)/synth/reports,0)
	touch $@

# fan-in cones of the changed registers in the new netlist, with its clock gates held against the release's
$(ECO)/cones.tcl: $(ECO)/synth.done flow/eco_cones.py eco/$(ECO_NAME)/registers.txt $(AKIKIKI)/synth/akikiki.v
	python3 flow/eco_cones.py --netlist $(ECO)/synth/akikiki.v --release $(AKIKIKI)/synth/akikiki.v \
	  $(addprefix --lef ,$(ECO_CONE_LEFS)) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --registers eco/$(ECO_NAME)/registers.txt \
	  --output $@ | tee $(ECO)/cones.log

# the ECO on the release's final database, then the final stage, as in the release
$(ECO)/eco.inputs: $(AKIKIKI)/final.done $(ECO)/cones.tcl FORCE
	$(call stamp,$@,flow/functional_eco.tcl $(ECO)/cones.tcl $(AKIKIKI_RESULTS)/6_final.odb)

$(ECO)/eco.done: $(ECO)/eco.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(AKIKIKI_RESULTS)/6_final.odb $(ECO_RESULTS)/5_6_eco_start.odb
	cp $(AKIKIKI_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_6_eco_start.sdc
	$(call layout,akikiki_eco,run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_6_functional_eco \
	  ECO_CONES=$(ECO)/cones.tcl)
	cp $(ECO_RESULTS)/5_6_eco_routed.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/5_6_eco_start.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(AKIKIKI_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	touch $@

$(ECO)/sealring.gds: $(AKIKIKI)/sealring.gds
	cp $< $@

$(ECO)/final.done: $(ECO)/eco.done $(ECO)/sealring.gds
	$(call layout,akikiki_eco,do-finish do-gds)
	$(call layout,akikiki_eco,run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=6_2_final_report STAGE=6_final)
	touch $@

eco-synth: $(ECO)/synth.done
eco-cones: $(ECO)/cones.tcl
eco-route: $(ECO)/eco.done
eco-final: $(ECO)/final.done

.PHONY: eco-sources eco-check-on-release eco-synth eco-cones eco-route eco-final

$(eval $(call fill_rules,$(ECO),$(ECO_RESULTS)))

# timing views of the chip, each corner in a session of its own
$(ECO)/abstract.inputs: $(ECO)/final.done FORCE
	$(call stamp,$@,flow/abstract.tcl constraints/akikiki.sdc constraints/akikiki_views.sdc)

$(ECO)/abstract.done: $(ECO)/abstract.inputs $(ECO)/final.done
	$(call views,akikiki_eco)
	touch $@

eco-fill: $(ECO_RESULTS)/6_filled.gds
eco-views: $(ECO)/abstract.done

.PHONY: eco-fill eco-views

# The cells that the ECO removed are listed for the frozen check of the sign-off configuration. The
# list is committed, so a change of the ECO that removes other cells fails that check until the
# list is made again.
ECO_REPORT := $(ECO)/reports/ihp-sg13g2/akikiki/base/5_6_functional_eco.rpt

eco-except: $(ECO)/eco.done
	{ echo '# generated by make eco-except from the report of the functional ECO: the cells of the old'; \
	  echo '# fan-in cones of the registers in eco/$(ECO_NAME)/registers.txt, which the ECO removed'; \
	  echo '[frozen]'; echo 'except = ['; \
	  awk '$$1 == "removed_cell" { printf "  \"%s\",\n", $$2 }' $(ECO_REPORT); \
	  echo ']'; } > signoff/akikiki_eco_except.toml
	grep -c '^  "' signoff/akikiki_eco_except.toml

.PHONY: eco-except

# pictures of the ECO: the routed chip, and the cells that the ECO removed and added
runs/%-akikiki-eco-routed.png: $(ECO)/final.done
	PICTURE_LEFS="$(TOP_PICTURE_LEFS)" PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(ECO)/picture.log 2>&1

ECO_MAP_AREA ?= 360 360 2085 2085

runs/%-akikiki-eco-map.png: $(ECO)/final.done scripts/eco_map.py
	python3 scripts/eco_map.py --start $(AKIKIKI_RESULTS)/6_final.def --final $(ECO_RESULTS)/6_final.def \
	  --area $(ECO_MAP_AREA) --scale 0.8 --png $@
endif
