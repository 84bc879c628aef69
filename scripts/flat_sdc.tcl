# the level's constraints as sign-off reads them for the mode and corner of the session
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
