# reads every level of one sign-off run set flat, at one mode and corner, and stops on anything unread
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check "$top/$mode/$corner"

proc fail {item detail} {
  global check
  puts "FAIL $item/$check: $detail"
  exit 1
}

# inputs
set netlists {}
set parasitics {}
foreach entry $::env(FLAT_BLOCK_RUNS) {
  lassign [split $entry =] instance run
  lappend netlists $run/layout/final.v
  lappend parasitics [list $instance $run/parasitics/$corner.spef]
}
lappend netlists $::env(FLAT_TOP_RUN)/layout/final.v
lappend parasitics [list {} $::env(FLAT_TOP_RUN)/parasitics/$corner.spef]

set missing {}
foreach file [concat $::env(FLAT_LIBS) $netlists [lmap entry $parasitics {lindex $entry 1}] $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail inputs "missing [join $missing {, }]"
}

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

# constraints, as sign-off reads them
source [file join [file dirname [info script]] flat_constraints.tcl]

# Loads set by the constraints are timed right only once the parasitics are read again.
read_parasitics

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\s*(.*)Found (\d+) partially unannotated drivers\.\s*(.*)$} $annotation \
        -> unannotated missing partial partly]} {
  fail parasitics "no annotation count in the timer's report"
}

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
