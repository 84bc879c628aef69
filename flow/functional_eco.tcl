# Functional ECO on the routed top of the release before: the changed registers keep their cells,
# their old fan-in cones are removed and the new ones, taken from the new synthesis, are placed in
# the free sites nearest their pins. No other cell moves, and only changed nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_start.odb 5_6_eco_start.sdc
source $::env(FLOW_DIR)/test_modes.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/eco_common.tcl
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_6_functional_eco.rpt w]

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

# start database
remove_fillers
set status [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
note "start: [dict size $places] instances without fillers, [llength [$block getNets]] nets"

global_route -start_incremental

# data pins of the registers whose next state changes, and enable pins of the clock gates whose
# enable changes; a pin that a leaf of the new cones already drives stays as it is
source $::env(ECO_CONES)
set changed_nets [dict create]
set dead_nets {}
set leaf_nets [dict create]
foreach entry $eco_leaves {
  lassign $entry name kind owner pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $owner] getNet]
  } elseif {[set inst [$block findInst $owner]] ne "NULL"} {
    set net [[$inst findITerm $pin] getNet]
  } else {
    continue
  }
  if {$net ne "NULL"} {
    dict set leaf_nets $name [$net getName]
  }
}
set moved_pins {}
foreach entry $eco_pins {
  lassign $entry name pin new_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [dict exists $leaf_nets $new_net] && [dict get $leaf_nets $new_net] eq [$net getName]} {
    continue
  }
  if {$net ne "NULL"} {
    lappend dead_nets [$net getName]
  }
  $iterm disconnect
  lappend moved_pins $entry
}
note "pins moved to new nets: [llength $moved_pins] of [llength $eco_pins]"

# old cones: a gate goes once nothing reads it, and its inputs are looked at in turn
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set touched {}
set pending $dead_nets
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend pending [$input getName]
        lappend touched [$input getName]
      }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend removed [list [[$iterm getInst] getName] sg13g2_antennanp]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
note "removed [llength $removed] cells of the old cones"
foreach cell $removed {
  puts $report "removed_cell [lindex $cell 0] [lindex $cell 1]"
}

# new cones
set nets [dict create]
foreach entry $eco_leaves {
  lassign $entry name kind owner pin
  if {[catch {eco_leaf_net $block $kind $owner $pin [dict size $nets]} net]} {
    error "eco: $net"
  }
  dict set nets $name $net
  dict set changed_nets [$net getName] $net
}
foreach entry $eco_nets {
  lassign $entry name index
  dict set nets $name [odb::dbNet_create $block eco_net_$index]
}

set added {}
foreach entry $eco_cells {
  lassign $entry index master_name connections
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master eco_cell_$index]
  foreach {pin name} $connections {
    [$inst findITerm $pin] connect [dict get $nets $name]
  }
  lappend added $inst
}
foreach entry $moved_pins {
  lassign $entry name pin new_net
  set net [dict get $nets $new_net]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set changed_nets [$net getName] $net
}
global_connect
note "added [llength $added] cells in [llength $eco_nets] new nets"

# each new cell starts at the mean place of the old cells that it meets
proc old_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && ![string match eco_cell_* [$neighbour getName]]
          && ([$other isOutputSignal] || [$iterm isOutputSignal])} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}
set names {}
set old_points [dict create]
set links [dict create]
foreach inst $added {
  set name [$inst getName]
  lappend names $name
  dict set old_points $name [old_neighbours $inst]
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ne $name} {
        lappend others [[$other getInst] getName]
      }
    }
  }
  dict set links $name $others
}
set place [eco_mean_places $names $old_points $links]
foreach inst $added {
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Only new cells move in placement: every cell of the start database is locked around it, put back
# where it stood, and given its own status again.
proc hold_start_cells {block status} {
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc free_start_cells {block status places} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      lassign [dict get $places $name] x y orient
      $inst setLocation $x $y
      $inst setOrient $orient
      $inst setPlacementStatus [dict get $status $name]
    }
  }
}
proc legalize_new {block status places} {
  hold_start_cells $block $status
  detailed_placement -max_displacement {500 100}
  free_start_cells $block $status $places
  check_placement -verbose
}

# new cells spread into the free sites around those places, against the fixed start cells
hold_start_cells $block $status
global_placement -incremental -density 0.8 -skip_io
free_start_cells $block $status $places
legalize_new $block $status $places

# Repair on estimated wires, of the new cells and the nets that changed alone: the start cells and
# every other net are held as they are.
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![string match eco_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_cell_moves -setup_margin 0.1
legalize_new $block $status $places
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# every net that is not as it was starts its route again
set added_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} {
    incr added_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
note "cells after repair: $added_cells new"

# routes of the changed nets are taken up; every other wire stays
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again: [dict size $changed_nets]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -droute_end_iter 64 -verbose 1

# antenna repair on the routed wires, its diodes legalized like the new cells
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  hold_start_cells $block $status
  repair_antennas
  legalize_new $block $status $places
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr round
}
note "antenna repair rounds: $round"

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name]} {
    lassign [dict get $places $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [list $x $y $orient $master]} {
      incr moved
      puts $report "moved or resized $name"
    }
  }
}
note "start cells moved or resized: $moved"

set gone [dict create]
foreach cell $removed {
  dict set gone [lindex $cell 0] 1
}
set lost 0
dict for {name place} $places {
  if {[$block findInst $name] eq "NULL" && ![dict exists $gone $name]} {
    incr lost
    puts $report "lost $name"
  }
}
note "start cells lost outside the old cones: $lost"
if {$moved > 0 || $lost > 0} {
  close $report
  error "eco: the ECO changed start cells outside the old cones"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach line [eco_worst_slacks] {
  note $line
}
report_checks -scene slow -path_delay max -through [get_pins eco_*/*] -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/5_6_eco_setup.rpt
report_checks -scene fast -path_delay min -through [get_pins eco_*/*] -digits 3 > $::env(REPORTS_DIR)/5_6_eco_hold.rpt

close $report
write_db $::env(RESULTS_DIR)/5_6_eco_routed.odb
