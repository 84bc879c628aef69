set views $::env(WORK_HOME)/abstract
file mkdir $views

read_db $::env(RESULTS_DIR)/3_place.odb
write_abstract_lef -bloat_occupied_layers $views/trellis.lef

# one corner for each session, because with both loaded the fast view takes the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name trellis_$corner $views/trellis_$corner.lib
