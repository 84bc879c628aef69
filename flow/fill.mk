# fill of the top's GDS: Activ, GatPoly and Metal1 to Metal5 by flow/fill.py, TopMetal1 and TopMetal2
# by the kit's filler, each run on the final GDS and joined into 6_filled.gds

# the active and metal runs may go side by side, so each takes half of the flow's threads
FILL_THREADS ?= 4

# WORK FOLDER, RESULTS
define fill_rules
$(1)/fill/active.gds $(1)/fill/metal.gds: $(1)/fill/%.gds: $(1)/final.done flow/fill.py
	mkdir -p $$(dir $$@)
	FILL_THREADS=$$(FILL_THREADS) $$(PIN_THREADS) $$(PYTHON_EXE) flow/fill.py $$* $(2)/6_final.gds \
	  $(2)/6_final.def $$@ > $(1)/fill/$$*.log 2>&1 || { tail -20 $(1)/fill/$$*.log; exit 1; }

$(1)/fill/TopMetal.gds: $(1)/final.done
	mkdir -p $$(dir $$@)
	$$(KIT_KLAYOUT) -r $$(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$$@ \
	  $(2)/6_final.gds > $(1)/fill/TopMetal.log 2>&1

$(2)/6_filled.gds: $(addprefix $(1)/fill/,active.gds metal.gds TopMetal.gds) flow/join_fill.py
	$$(PYTHON_EXE) flow/join_fill.py $(2)/6_final.gds $$@ $(addprefix $(1)/fill/,active.gds metal.gds TopMetal.gds)
endef

$(eval $(call fill_rules,$(AKIKIKI),$(AKIKIKI_RESULTS)))
