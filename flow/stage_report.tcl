source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# wires as each stage knows them
switch -glob $stage {
  4_* { estimate_parasitics -placement }
  5_1_* { estimate_parasitics -global_routing }
  default { extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) }
}

set reports $::env(REPORTS_DIR)

# setup at the slow corner, hold at the fast one
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/${stage}_setup.rpt
report_checks -corner slow -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/${stage}_setup_ends.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/${stage}_hold.rpt
report_checks -corner fast -path_delay min -group_path_count 200 -sort_by_slack -format end > $reports/${stage}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_clock_skew > $reports/${stage}_skew.rpt

set summary [open $reports/${stage}_summary.txt w]
foreach {label corner delay} {setup_wns slow max hold_wns fast min} {
  with_output_to_variable text {report_checks -corner $corner -path_delay $delay -format slack_only -digits 3}
  puts $summary "$label ($corner): [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]]"
}
foreach {label command} {
  setup_tns {report_tns -max -digits 3}
  hold_tns {report_tns -min -digits 3}
  area {report_design_area}
} {
  puts $summary "$label: [string trim [with_output_to_variable text $command; set text]]"
}

# overflow of the last congestion table, and markers left by the router
if {$stage eq "5_1_grt"} {
  set file [open $::env(LOG_DIR)/5_1_grt.log]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+) /\s+(\d+) /\s+(\d+)} [read $file]]
  close $file
  if {![llength $totals]} {
    error "no congestion table in 5_1_grt.log"
  }
  puts $summary "overflow: [lindex $totals end]"
} elseif {$stage eq "5_route"} {
  set file [open $reports/5_route_drc.rpt]
  puts $summary "router_markers: [regexp -all -line {^violation type} [read $file]]"
  close $file
}
close $summary

if {$stage ne "6_final"} {
  write_def $::env(RESULTS_DIR)/$stage.def
}
