source [file join [file dirname [info script]] flat_load.tcl]

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_$mode\_$corner.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/setup_$mode\_$corner.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_$mode\_$corner.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/hold_$mode\_$corner.rpt

set summary [format "setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns, %d nets unannotated, %d bond pad nets" \
  $setup_wns $setup_tns $hold_wns $hold_tns [llength $unread] $bond_nets]
if {$setup_wns < 0 || $hold_wns < 0} {
  fail flat_timing $summary
}
puts "PASS flat_timing/$check: $summary"
