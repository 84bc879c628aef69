source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)

# setup at the slow corner, hold at the fast one
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_placed_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/3_placed_setup_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_placed_hold.rpt
report_checks -corner fast -path_delay min -group_path_count 200 -sort_by_slack -format end > $reports/3_placed_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_placed_electrical.rpt
check_setup -verbose > $reports/3_placed_check_setup.rpt

set summary [open $reports/3_placed_summary.txt w]
foreach {label command} {
  setup_wns {report_worst_slack -max -digits 3}
  setup_tns {report_tns -max -digits 3}
  hold_wns {report_worst_slack -min -digits 3}
  hold_tns {report_tns -min -digits 3}
  area {report_design_area}
} {
  puts $summary "$label: [string trim [with_output_to_variable text $command; set text]]"
}
close $summary

write_def $::env(RESULTS_DIR)/3_place.def
