include = ["signoff/akikiki.limits.toml", "signoff/akikiki_common.toml"]
design = "design.json"

# the layout flow's build folder and the sign-off run of trellis, which -D can point elsewhere
[vars]
flow = "build/flow"
trellis_signoff = "build/signoff/trellis"

[files]
synth = "$flow/akikiki/synth/akikiki.v"
def = "$flow/akikiki/results/ihp-sg13g2/akikiki/base/6_final.def"
gds = "$flow/akikiki/results/ihp-sg13g2/akikiki/base/6_filled.gds"
