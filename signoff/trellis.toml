include = "signoff/trellis.limits.toml"
design = "designs/trellis.json"

# the layout flow's build folder, which -D flow=... can point elsewhere
[vars]
flow = "build/flow"

[files]
synth = "$flow/trellis/synth/trellis.v"
def = "$flow/trellis/results/ihp-sg13g2/trellis/base/6_final.def"
gds = "$flow/trellis/results/ihp-sg13g2/trellis/base/6_final.gds"

# the link bench, with the partition where it stands in the top
[[extra_bench]]
top = "akikiki_tb"
files = [
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/reset_mux.sv",
  "rtl/clock_buffer.sv",
  "rtl/sram_512x32.sv",
  "rtl/async_fifo.sv",
  "rtl/sample_capture.sv",
  "rtl/dc_agc.sv",
  "rtl/align_delay.sv",
  "rtl/interpolator.sv",
  "rtl/derotator.sv",
  "rtl/gain_tracker.sv",
  "rtl/loop_filter.sv",
  "rtl/error_detector.sv",
  "rtl/polarization.sv",
  "rtl/combiner_fifo.sv",
  "rtl/combiner.sv",
  "rtl/clock_reset.sv",
  "rtl/capture.sv",
  "rtl/spi_slave.sv",
  "rtl/register_file.sv",
  "rtl/bit_output.sv",
  "rtl/lock_irq.sv",
  "rtl/pad_ring.sv",
  "rtl/akikiki_core.sv",
  "rtl/akikiki.sv",
  "tb/soqpsk_pkg.sv",
  "tb/sample_driver.sv",
  "tb/spi_host.sv",
  "tb/bit_checker.sv",
  "tb/output_checker.sv",
  "tb/akikiki_tb.sv",
]
plusargs = ["+test=workload"]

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

# the link bench's SRAM wrappers need the kit's model
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers and the two chain segments are stitched by the layout flow"

# the pad cells of the top's bench take their models from the pads' own timing views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
