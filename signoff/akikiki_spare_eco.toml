include = ["signoff/akikiki.limits.toml", "signoff/akikiki_common.toml"]
name = "akikiki"

# Release 1.5: release 1.4's top with the metal-only ECO of eco/frequency-bound on its spare cells,
# against the patched RTL and its synthesis from spare kinds. -D points both at release 1.4's for
# the comparison that must fail, or at another change's copy for a planted change.
design = "$eco_src/signoff_design.json"

[vars]
eco_src = "build/spare_eco/src"
eco_synth = "build/flow/akikiki_spare_eco/synth/akikiki.v"
flow = "build/flow"
trellis_signoff = "build/signoff/trellis"

[files]
synth = "$eco_synth"
def = "$flow/akikiki_spare_eco/results/ihp-sg13g2/akikiki/base/6_final.def"
gds = "$flow/akikiki_spare_eco/results/ihp-sg13g2/akikiki/base/6_filled.gds"

# no exception: the ECO only rewires spare cells and routes, so every cell keeps its place
[frozen]
start = "$flow/akikiki/results/ihp-sg13g2/akikiki/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
