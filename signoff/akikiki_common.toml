# the chip's tools take several times their usual time on a die of 2.5 mm
patience = 4

# the kit's extra rules take over an hour on this die and are left out at a release, so they are
# left out here as well
[decks]
extra_rules = false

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

# the drop flag of the SPI slave runs on the falling edge of spi_csn, whose shortest whole period is a
# 48-bit frame at 25 MHz and the 50 ns gap
[[timing.clock]]
name = ["spi_frame"]
modes = ["func"]
period_ns = 1970.0

# the board drives every input with an output like the chip's own 16 mA pads
[[timing.port]]
name = ["*"]
driver = "sg13g2_IOPadOut16mA"

# the platform's cell views with those of the pad ring, which a run from the DEF does not add
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The output pads' own slew and load limits (2.1 pF at the slow corner) lie below the 10 pF board
# load of the specification, which their timing tables cover, so their pins are held to the tables.
[[timing.macro_pin]]
name = ["u_pads/pad_north_04_spi_miso/pad", "u_pads/pad_north_09_out_clk/pad", "u_pads/pad_north_10_out_data/pad",
  "u_pads/pad_north_13_out_lock_0/pad", "u_pads/pad_north_14_out_lock_1/pad", "u_pads/pad_north_15_out_lock_2/pad",
  "u_pads/pad_north_16_out_irq/pad", "u_pads/pad_east_13_scan_out_0/pad", "u_pads/pad_east_14_scan_out_1/pad"]
reason = "board load of 10 pF on every output, beyond the pad's Liberty limits but within its delay tables"

# clock-loss monitors
[[crossing]]
scheme = "synchroniser"
from = ["lhcp_clk", "rhcp_clk"]
to = ["u_core.u_clocks.u_lhcp_clock_sync.stage1", "u_core.u_clocks.u_rhcp_clock_sync.stage1"]
reason = "each clock-loss monitor samples its pad clock as data through a two-register synchronizer on core_clk"

# sample FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*hcp.u_capture_in.u_fifo.write_gray", "u_core.u_*hcp.u_capture_in.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, registered in their own domain, each bit through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_*hcp.u_capture_in.u_fifo.storage"]
to = ["u_core.u_*hcp.u_capture_in.u_fifo.read_data"]
reason = "a FIFO word is written before the write pointer moves past it, and the core reads it only when the synchronized write pointer shows the FIFO not empty"

# SPI handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_spi.rsp_toggle"]
reason = "request/acknowledge toggles between spi_sclk and core_clk, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.addr_held", "u_core.u_spi.wdata_held", "u_core.u_spi.write_held"]
reason = "the request's address, data and write flag are held from the request toggle until the next frame, and the register file takes them only on req_valid, an edge of the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.rsp_data_held", "u_core.u_spi.rsp_status_held"]
to = ["u_core.u_spi.shift_out"]
reason = "the answer is held in the core with the response toggle until the next request, and the shift register loads it at frame bit 23 only if the synchronized toggle matches the request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clocks.u_core_reset.u_sync.stage1", "u_core.u_clocks.u_core_reset.u_sync.stage2"]
modes = ["func"]
reason = "core reset synchronizer: rst_n clears both stages at once and is released through them on core_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocks.polarization_run"]
modes = ["func"]
reason = "each polarization reset enters its sample clock domain through a reset synchronizer on that clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.frame_open", "u_core.u_spi.clocked", "u_core.u_spi.req_toggle", "u_core.u_spi.addr_held",
  "u_core.u_spi.wdata_held", "u_core.u_spi.write_held", "u_core.u_spi.u_response_sync.stage1",
  "u_core.u_spi.u_response_sync.stage2"]
modes = ["func"]
reason = "SPI registers reset by rst_n alone, because spi_sclk is stopped between frames. A release during a frame finds the drop flag clear and the shift logic in reset, so these registers keep their reset values, apart from clocked, whose readers are masked by the zero bit count. frame_open settles in the 10 ns between a spi_csn fall and the first spi_sclk edge."

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.frame_open"]
modes = ["func"]
reason = "the drop flag and spi_csn release the reset of the SPI shift logic while spi_sclk is stopped, at least 10 ns before its first rising edge; the constraints bound the release to 8 ns"

# test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode every reset synchronizer and polarization reset passes rst_n straight to its reset pins, as scan needs, and rst_n is a tester input timed on core_clk"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "trellis"
lef = "$flow/trellis/abstract/trellis.lef"
gds = "$flow/trellis/results/ihp-sg13g2/trellis/base/6_final.gds"
report = "$trellis_signoff/report.json"
lib = { slow = "$flow/trellis/abstract/trellis_slow.lib", fast = "$flow/trellis/abstract/trellis_fast.lib", typical = "$flow/trellis/abstract/trellis_typ.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_core/u_trellis/scan_in[0]" = 0, "u_core/u_trellis/scan_in[1]" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan registers and both chains are stitched by the layout flow; scan inputs share the sample pads; the RTL ties the trellis scan inputs low, where the chains now enter, and trellis reads them only while scan_en is high"

# the pad cells' own timing views join every corner of the kit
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
