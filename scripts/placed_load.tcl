# reads the top's database before routing at one mode and corner, trellis by its timing view and the
# wires estimated from placement, so that the pin windows can be judged before the routes exist
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check "$top/$mode/$corner"

proc fail {item detail} {
  global check
  puts "FAIL $item/$check: $detail"
  exit 1
}

set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_DB) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail inputs "missing [join $missing {, }]"
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)

# constraints, as sign-off reads them
source [file join [file dirname [info script]] flat_constraints.tcl]

source $::env(FLAT_RC)
estimate_parasitics -placement
