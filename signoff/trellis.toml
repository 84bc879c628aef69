include = "signoff/trellis.limits.toml"
design = "designs/trellis.json"

[files]
synth = "build/flow/trellis/synth/trellis.v"
def = "build/flow/trellis/results/ihp-sg13g2/trellis/base/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/trellis.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/trellis.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/trellis.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# port budgets of the partition: every port is registered at its pin, so the
# route across the core owns the rest of the cycle (see the timing chapter)
[[timing.port]]
name = ["rst_n"]
input_ns = [0.1, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["in_*", "scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.1, 7.01]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["in_*", "scan_in*", "scan_en"]
modes = ["shift", "capture"]
input_ns = [0.1, 38.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["dec_*", "out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 7.01]
load_ff = 25

[[timing.port]]
name = ["dec_*", "out_*", "scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 38.5]
load_ff = 25

[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers and the two chain segments are stitched by the layout flow"
