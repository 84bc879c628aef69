# chip GDS
# the routed trellis takes the place of its abstract, and the kit's seal ring stands at the die edge
export ADDITIONAL_GDS += $(WORK_HOME)/../trellis/results/ihp-sg13g2/trellis/base/6_final.gds
export SEAL_GDS = $(WORK_HOME)/sealring.gds

# timing views of the chip, without the board's driver
export VIEWS_SDC = $(PROJECT_DIR)/constraints/akikiki_views.sdc
