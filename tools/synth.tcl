set top $::env(SYNTH_TOP)
set output $::env(SYNTH_OUTPUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# pads are placed by hand, never used as buffers
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*}
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use -quiet $pattern
}

# every register of the text stays, so the netlist matches the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# unit counts keep every module, so each cell carries its instance path
if {$::env(SYNTH_HIERARCHY)} {
  set_keep_hierarchy -all
}

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)
link_design

set ::env(SIGNOFF_MODE) func
set ::env(SYNTHESIS) 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the estimate aims inside the clock, because the scan swap, the derates and the wires of the
# placed block take time that it does not see
set_layout_estimate -figures [list aim $::env(SYNTH_AIM)]

# enables of 8 bits or more become clock gates with their test pin tied low, which the netlist step
# after synthesis wires to the scan enable and the registers' reset
set gating [list -cells sg13g2_slgcp_1 -min_bits 8]
if {[llength $::env(SYNTH_UNGATED)]} {
  lappend gating -except $::env(SYNTH_UNGATED)
}
set_clock_gating {*}$gating

# the gates are chosen on the workload's port activity, with a weight on power
read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) -clock core_clk $::env(SYNTH_ACTIVITY)
synthesize -effort $::env(SYNTH_EFFORT) -power 1

if {$::env(SYNTH_HIERARCHY)} {
  write_netlist -flat -paths $output
} else {
  write_netlist $output
}
# the equivalence job reads the gates as enables through these hints
write_hints $reports/hints
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/timing.txt
