# Metal-only ECO on the release's routed top: the new fan-in cones of the changed registers are
# wired into free spare cells, and only the nets that change are routed again. No cell is added,
# removed, moved or resized, and no filler is touched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_spare_start.odb 5_6_spare_start.sdc
source $::env(FLOW_DIR)/test_modes.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/eco_common.tcl
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM).rpt w]

proc note {text} {
  puts $::report $text
  puts "spare eco: $text"
}

proc stop {text} {
  note "FAIL $text"
  close $::report
  error "spare eco: $text"
}

proc wire_length {block} {
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  return $length
}

# start database
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_length [wire_length $block]
set start_antennas [check_antennas]
foreach line [eco_worst_slacks] {
  note "start, $line"
}
note "start: [dict size $cells] instances, [llength [$block getNets]] nets,\
  [format %.1f [ord::dbu_to_microns $start_length]] um of wire"

# spare kinds of each master, and the free spares: gates whose output is not connected
set kinds {
  sg13g2_inv_1 {inv_a inv_b}
  sg13g2_nand2_1 nand2
  sg13g2_nor2_1 nor2
  sg13g2_a21oi_1 aoi21
  sg13g2_o21ai_1 oai21
  sg13g2_mux2_1 mux2
}
set tie_kinds {sg13g2_tielo {tielo_a tielo_b} sg13g2_tiehi tiehi}

# A NAND2 may also take an OAI21 spare, whose A2 stays on its tie-low, and a NOR2 an AOI21 spare,
# whose A2 stays on its tie-high. Each entry gives the spare's master, the cell's pins on the
# spare's, the pin that keeps its tie and the tie's master.
set stand_ins {
  sg13g2_nand2_1 {sg13g2_o21ai_1 {A A1 B B1 Y Y} A2 sg13g2_tielo}
  sg13g2_nor2_1 {sg13g2_a21oi_1 {A A1 B B1 Y Y} A2 sg13g2_tiehi}
}
set tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set free [dict create]
foreach master [dict keys $kinds] {
  dict set free $master {}
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_(.+)$} [$inst getName] -> kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $kinds $master] || $kind ni [dict get $kinds $master]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free $master $inst
  }
}
dict for {master spares} $free {
  note "free spares: [llength $spares] $master"
}

global_route -start_incremental

# new cones, from the synthesis of the changed RTL
source $::env(ECO_CONES)
set changed_nets [dict create]
set nets [dict create]
set leaves [dict create]
set held {}
foreach entry $eco_leaves {
  lassign $entry name kind owner pin
  if {[catch {eco_leaf_net $block $kind $owner $pin [dict size $nets]} net]} {
    stop $net
  }
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
  dict set nets $name $net
  dict set leaves $name 1
}
foreach entry $eco_nets {
  lassign $entry name index
  dict set nets $name [odb::dbNet_create $block eco_net_$index]
}

# The old cones stay where they are. A data or enable net that loses its pin keeps its driver and
# loses its wires. A pin that is already on its new net, such as a data pin that a register's output
# drives in both netlists, stays as it is.
set pin_places [dict create]
set moved_pins {}
foreach entry $eco_pins {
  lassign $entry name pin new_net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "$name is not in the start database"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && $net eq [dict get $nets $new_net]} {
    continue
  }
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] $net
  }
  $iterm disconnect
  lappend moved_pins $entry
  dict lappend pin_places $new_net [$inst getLocation]
}
note "pins moved to new nets: [llength $moved_pins] of [llength $eco_pins]"

# where each new cell would sit: the mean place of the old cells that it meets
set gates {}
set ties {}
set old_points [dict create]
set links [dict create]
set cell_nets [dict create]
foreach entry $eco_cells {
  lassign $entry index master connections
  set name eco_cell_$index
  if {[dict exists $tie_kinds $master]} {
    lappend ties $name
  } elseif {[dict exists $kinds $master]} {
    lappend gates $name
  } else {
    stop "$name is a $master, which no spare module holds"
  }
  set points {}
  foreach {pin net} $connections {
    dict lappend cell_nets $net $name
    if {[dict exists $pin_places $net]} {
      lappend points {*}[dict get $pin_places $net]
    } elseif {[dict exists $leaves $net]} {
      foreach iterm [[dict get $nets $net] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend points [[$iterm getInst] getLocation]
        }
      }
    }
  }
  dict set old_points $name $points
}
foreach entry $eco_cells {
  lassign $entry index master connections
  set others {}
  foreach {pin net} $connections {
    foreach other [dict get $cell_nets $net] {
      if {$other ne "eco_cell_$index"} {
        lappend others $other
      }
    }
  }
  dict set links eco_cell_$index $others
}
set place [eco_mean_places [concat $gates $ties] $old_points $links]

# Each gate takes the nearest free spare of its kind, or of its stand-in kind, within reach, by
# Manhattan distance. Gates without a stand-in choose first, so that a NAND2 or NOR2 does not take
# the last AOI21 or OAI21 that one of them needs.
set reach [ord::microns_to_dbu $::env(SPARE_ECO_REACH)]
set mapped [dict create]
set first {}
set second {}
foreach entry $eco_cells {
  lassign $entry index master connections
  if {"eco_cell_$index" ni $gates} {
    continue
  }
  if {[dict exists $stand_ins $master]} {
    lappend second $entry
  } else {
    lappend first $entry
  }
}
foreach entry [concat $first $second] {
  lassign $entry index master connections
  set name eco_cell_$index
  set choices [list [list $master {} {} {}]]
  if {[dict exists $stand_ins $master]} {
    lappend choices [dict get $stand_ins $master]
  }
  lassign [dict get $place $name] x y
  set best ""
  set best_distance -1
  foreach choice $choices {
    lassign $choice kind pin_map kept kept_tie
    foreach spare [dict get $free $kind] {
      lassign [$spare getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $spare
        set best_choice $choice
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stop "$name ($master) has no free spare of its kind left"
  }
  if {$best_distance > $reach} {
    stop "$name ($master) at ([format %.1f [ord::dbu_to_microns $x]], [format %.1f [ord::dbu_to_microns $y]]) um:\
      the nearest free spare, [$best getName], is [format %.1f [ord::dbu_to_microns $best_distance]] um away,\
      beyond the reach of $::env(SPARE_ECO_REACH) um"
  }
  lassign $best_choice kind pin_map kept kept_tie
  if {$kept ne ""} {
    set tie_net [[$best findITerm $kept] getNet]
    set tie_master ""
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_master [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$tie_master ne $kept_tie} {
      stop "$name ($master) on [$best getName]: its pin $kept is not on a $kept_tie net"
    }
    set spare_connections {}
    foreach {pin net} $connections {
      lappend spare_connections [dict get $pin_map $pin] $net
    }
    set connections $spare_connections
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set mapped $name [list $best $connections $best_distance $kept $master]
}

# The spares and their tie nets are held by dont_touch, which is lifted while they are wired and
# set again after, as for the leaf nets.
dict for {name entry} $mapped {
  set spare [lindex $entry 0]
  lappend held $spare
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      lappend held $net
    }
  }
}
foreach object $held {
  $object setDoNotTouch 0
}

# spare inputs leave their tie nets before the cones are wired, but for the pin that a stand-in keeps
dict for {name entry} $mapped {
  lassign $entry spare connections distance kept
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [[$iterm getMTerm] getName] ne $kept} {
      dict set changed_nets [$net getName] $net
      $iterm disconnect
    }
  }
}

# A constant of a new cone joins the nearest spare tie net of its kind with room for its loads,
# since a tie cell of the kit drives 8 inputs at most.
proc tie_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
foreach entry $eco_cells {
  lassign $entry index master connections
  set name eco_cell_$index
  if {$name ni $ties} {
    continue
  }
  set output [lindex $connections 1]
  set loads [expr {[llength [dict get $cell_nets $output]] - 1}]
  if {[dict exists $pin_places $output]} {
    incr loads [llength [dict get $pin_places $output]]
  }
  lassign [dict get $place $name] x y
  set best ""
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(.+)$} [$inst getName] -> kind] || $kind ni [dict get $tie_kinds $master]} {
      continue
    }
    set net [[$inst findITerm [dict get $tie_outputs $master]] getNet]
    if {$net eq "NULL" || [tie_loads $net] + $loads > 8} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    stop "$name ($master) finds no spare tie net with room for $loads loads within $::env(SPARE_ECO_REACH) um"
  }
  dict set nets $output $best
  dict set changed_nets [$best getName] $best
  if {[$best isDoNotTouch]} {
    lappend held $best
    $best setDoNotTouch 0
  }
  note "tie $name $master [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]] um"
}

# wiring of the spares, the registers and the clock gates
dict for {name entry} $mapped {
  lassign $entry spare connections distance kept master
  foreach {pin net_name} $connections {
    set net [dict get $nets $net_name]
    [$spare findITerm $pin] connect $net
    dict set changed_nets [$net getName] $net
  }
  set stand_in [expr {$kept eq "" ? "" : ", standing in for $master with $kept tied"}]
  note "spare $name [[$spare getMaster] getName] [$spare getName] [format %.1f [ord::dbu_to_microns $distance]] um$stand_in"
}
foreach entry $moved_pins {
  lassign $entry name pin new_net
  set net [dict get $nets $new_net]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set changed_nets [$net getName] $net
}
foreach object $held {
  $object setDoNotTouch 1
}
note "spares used: [dict size $mapped] of [expr {[dict size $mapped] + [llength [concat {*}[dict values $free]]]}]"

# routes of the changed nets are taken up; every other wire stays
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again: [dict size $changed_nets]"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_6_spare_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# The router's markers and the antenna check are judged, not repaired, because a repair would
# add diodes or buffers.
set markers 0
if {[file exists $drc_report]} {
  set text [read [set channel [open $drc_report]]]
  close $channel
  set markers [regexp -all -line {^\s*violation type} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    stop "the router's report $drc_report has no marker that can be read"
  }
}
note "router markers: $markers"
set antennas 0
dict for {name net} $changed_nets {
  incr antennas [check_antennas -net $name]
}
set all_antennas [check_antennas]
note "antenna violations: $antennas on the changed nets, $all_antennas in all against $start_antennas at the start"
if {$markers > 0} {
  stop "the router left $markers markers ($drc_report)"
}
if {$antennas > 0 || $all_antennas > $start_antennas} {
  stop "check_antennas finds violations that the ECO's routes made"
}

# every cell as it was: name, master, place, orientation and status
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells $name]} {
    incr differences
    puts $report "added $name $now"
  } elseif {[dict get $cells $name] ne $now} {
    incr differences
    puts $report "changed $name [dict get $cells $name] to $now"
  }
}
dict for {name was} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr differences
    puts $report "removed $name $was"
  }
}
note "cells added, removed, moved, resized or changed in status: $differences"
if {$differences > 0} {
  stop "$differences cells differ from the start database"
}

set end_length [wire_length $block]
note "wire added: [format %.1f [ord::dbu_to_microns [expr {$end_length - $start_length}]]] um\
  ([format %.1f [ord::dbu_to_microns $end_length]] um in all)"

foreach line [eco_worst_slacks] {
  note $line
}
set used {}
dict for {name entry} $mapped {
  lappend used [[lindex $entry 0] getName]
}
report_checks -scene slow -path_delay max -through [get_pins -of_objects [get_cells $used]] \
  -fields {slew cap fanout} -digits 3 > $::env(REPORTS_DIR)/5_6_spare_eco_setup.rpt
report_checks -scene fast -path_delay min -through [get_pins -of_objects [get_cells $used]] -digits 3 \
  > $::env(REPORTS_DIR)/5_6_spare_eco_hold.rpt

close $report
write_db $::env(RESULTS_DIR)/5_6_spare_eco.odb
