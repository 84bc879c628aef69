# the level's constraints as sign-off reads them, with clocks propagated and on-chip variation
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(FLAT_ROLE)
set ::clock_tree_built 1
set here [pwd]
cd $::env(FLAT_ROOT)
foreach sdc $::env(FLAT_SDC) {
  if {[catch {source $sdc} message]} {
    fail constraints "$sdc: $message"
  }
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
