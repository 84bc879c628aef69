# fill of the top's GDS: Activ, GatPoly and Metal1 to Metal5 by flow/fill.py, TopMetal1 and TopMetal2
# by the kit's filler, each run on the final GDS and joined into 6_filled.gds

# the active and metal runs may go side by side, so each takes half of the flow's threads
FILL_THREADS ?= 4

$(AKIKIKI)/fill/active.gds $(AKIKIKI)/fill/metal.gds: $(AKIKIKI)/fill/%.gds: $(AKIKIKI)/final.done flow/fill.py
	mkdir -p $(dir $@)
	FILL_THREADS=$(FILL_THREADS) $(PIN_THREADS) $(PYTHON_EXE) flow/fill.py $* $(AKIKIKI_RESULTS)/6_final.gds \
	  $(AKIKIKI_RESULTS)/6_final.def $@ > $(AKIKIKI)/fill/$*.log 2>&1 || { tail -20 $(AKIKIKI)/fill/$*.log; exit 1; }

$(AKIKIKI)/fill/TopMetal.gds: $(AKIKIKI)/final.done
	mkdir -p $(dir $@)
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal -rd output_file=$@ \
	  $(AKIKIKI_RESULTS)/6_final.gds > $(AKIKIKI)/fill/TopMetal.log 2>&1

FILL_PARTS := $(addprefix $(AKIKIKI)/fill/,active.gds metal.gds TopMetal.gds)

$(AKIKIKI_RESULTS)/6_filled.gds: $(FILL_PARTS) flow/join_fill.py
	$(PYTHON_EXE) flow/join_fill.py $(AKIKIKI_RESULTS)/6_final.gds $@ $(FILL_PARTS)
