# reads the top's database before routing at one mode and corner, trellis by its timing view and the
# wires estimated from placement, so that the pin windows can be judged before the routes exist
source [file join [file dirname [info script]] flat_session.tcl]
require_files [concat $::env(FLAT_LIBS) $::env(FLAT_DB) $::env(FLAT_SDC)]

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)

# constraints, as sign-off reads them
source [file join [file dirname [info script]] flat_constraints.tcl]

source $::env(FLAT_RC)
estimate_parasitics -placement
