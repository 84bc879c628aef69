source [file join [file dirname [info script]] flat_load.tcl]

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set report $reports/gate_enables_$mode\_$corner.rpt
set gates [get_cells $::env(GATE_ENABLE_CELLS)]
if {[llength $gates] == 0} {
  fail gate_enables "no clock gate matches $::env(GATE_ENABLE_CELLS)"
}

# each gate's enable, captured at the gate's own clock pin
file delete $report
foreach gate $gates {
  set name [get_full_name $gate]
  set pin [get_pins $name/GATE]
  set path [find_timing_paths -to $pin -path_delay max]
  if {[llength $path] == 0} {
    fail gate_enables "$name/GATE has no timed path"
  }
  set slack [get_property [lindex $path 0] slack]
  set start [get_full_name [get_property [lindex $path 0] startpoint]]
  puts "gate_enable $corner $name from $start: setup slack [format %.3f $slack] ns"
  report_checks -to $pin -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
}
