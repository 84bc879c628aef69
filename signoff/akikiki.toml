include = "signoff/akikiki.limits.toml"
design = "design.json"

[files]
synth = "build/flow/akikiki/synth/akikiki.v"
def = "build/flow/akikiki/results/ihp-sg13g2/akikiki/base/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/akikiki.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/akikiki.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/akikiki.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "trellis"
lef = "build/flow/trellis/abstract/trellis.lef"
lib = { slow = "build/flow/trellis/abstract/trellis_slow.lib", fast = "build/flow/trellis/abstract/trellis_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan registers and both chains are stitched by the layout flow; scan inputs share the sample pads"
