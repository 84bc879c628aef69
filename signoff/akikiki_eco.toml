include = ["signoff/akikiki.limits.toml", "signoff/akikiki_common.toml", "signoff/akikiki_eco_except.toml"]
name = "akikiki"

# release 1.1: the RTL and bench of release 1.0 with the ECO's patches, and the top of release 1.0
# with the ECO applied
design = "$eco_src/signoff_design.json"

[vars]
eco_src = "build/eco/src"
flow = "build/flow"
trellis_signoff = "build/signoff/trellis"

[files]
synth = "$flow/akikiki_eco/synth/akikiki.v"
def = "$flow/akikiki_eco/results/ihp-sg13g2/akikiki/base/6_final.def"
gds = "$flow/akikiki_eco/results/ihp-sg13g2/akikiki/base/6_filled.gds"

[frozen]
start = "$flow/akikiki/results/ihp-sg13g2/akikiki/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the cells under except (signoff/akikiki_eco_except.toml) are the old fan-in cones of the 64 timing integrator registers, which the ECO removes and replaces by new cones from the synthesis of the new RTL; every other cell stays where release 1.0 placed it"
