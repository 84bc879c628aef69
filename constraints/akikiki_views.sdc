set ::env(TIMING_VIEWS) 1
source [file join [file dirname [info script]] akikiki.sdc]

# forwarded bit clock
# A clock on the out_clk port gives that pin no arc in the chip's timing model, so the views drop
# bit_clk and out_clk, and out_clk keeps the output delay to core_clk that it has as a status output.
if {[llength [get_clocks -quiet out_clk]]} {
  delete_generated_clock [get_clocks {out_clk bit_clk}]
}
