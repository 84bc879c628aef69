# Hold repair on the routed top, from its extracted wires. The flow repairs hold after the tree and
# on global routes; the few paths that the detailed routes leave short in a test mode are mended
# here, and only the nets whose pins changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
source $::env(FLOW_DIR)/test_modes.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# places of the cells before the repair; the nets of every cell that is new or moved are routed again
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach scene {fast shift_fast capture_fast} {
  report_checks -scene $scene -path_delay min -format slack_only
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# routes of the nets that the repair or the legalizer touched are taken up
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set touched [dict size $nets]
puts "eco: $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach scene {fast shift_fast capture_fast} {
  report_checks -scene $scene -path_delay min -format slack_only
}
write_db $::env(RESULTS_DIR)/5_route.odb
