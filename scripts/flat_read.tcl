# every level of one sign-off run set, read flat with its parasitics
source [file join [file dirname [info script]] flat_session.tcl]

set netlists {}
set parasitics {}
foreach entry $::env(FLAT_BLOCK_RUNS) {
  lassign [split $entry =] instance run
  lappend netlists $run/layout/final.v
  lappend parasitics [list $instance $run/parasitics/$corner.spef]
}
lappend netlists $::env(FLAT_TOP_RUN)/layout/final.v
lappend parasitics [list {} $::env(FLAT_TOP_RUN)/parasitics/$corner.spef]
require_files [concat $::env(FLAT_LIBS) $netlists [lmap entry $parasitics {lindex $entry 1}] $::env(FLAT_SDC)]

# netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# cells with metal only, such as bond pads, have no timing model
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL" && [get_property $inst ref_name] ni $::env(FLAT_METAL_ONLY)} {
    lappend unlinked [get_full_name $inst]
  }
}
if {[llength $unlinked]} {
  fail link "[llength $unlinked] instances without a timing model: [lrange $unlinked 0 4]"
}

# parasitics
# The top's netlist is flat, so the block instance is one name with escaped slashes (u_core\/u_trellis).
proc read_parasitics {} {
  global parasitics
  foreach entry $parasitics {
    lassign $entry instance file
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path [string map {/ \\/} $instance] $file
    }
  }
}
read_parasitics
