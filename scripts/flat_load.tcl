# reads every level of one sign-off run set flat, at one mode and corner, and stops on anything unread
source [file join [file dirname [info script]] flat_read.tcl]

# constraints, as sign-off reads them
source [file join [file dirname [info script]] flat_constraints.tcl]

# Loads set by the constraints are timed right only once the parasitics are read again.
read_parasitics

source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers} drivers]} {
  fail parasitics $drivers
}
lassign $drivers missing partly

# A port joins its pad cell and bond pad where their pins meet, with no wire of its own to extract.
proc on_bond_pad {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  foreach net [get_nets -quiet -of_objects $object] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $::env(FLAT_METAL_ONLY)} {
        return 1
      }
    }
  }
  return 0
}
set bond_nets 0
set unread {}
foreach name [concat $missing $partly] {
  if {[on_bond_pad $name]} {
    incr bond_nets
  } else {
    lappend unread $name
  }
}
if {[llength $unread] > $::env(FLAT_UNANNOTATED_MAX)} {
  fail parasitics "[llength $unread] drivers without parasitics or with them in part, $::env(FLAT_UNANNOTATED_MAX) at most: [lrange $unread 0 9]"
}
