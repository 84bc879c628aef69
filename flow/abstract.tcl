set views $::env(WORK_HOME)/abstract
file mkdir $views

read_db $::env(RESULTS_DIR)/6_final.odb
set level $::env(DESIGN_NAME)
write_abstract_lef -bloat_occupied_layers $views/$level.lef

# one corner for each session, because with both loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
