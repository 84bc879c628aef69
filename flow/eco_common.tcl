# A new cell starts at the mean place of the old cells that it meets, through the nets that drive
# it or that it drives; cells that meet only new cells take the mean of those, a few times over.
# CELLS is the order of the new cells, OLD_POINTS their old neighbours' places, and LINKS the
# names of every other cell on their nets.
proc eco_mean_places {cells old_points links} {
  set place [dict create]
  foreach cell $cells {
    set points [dict get $old_points $cell]
    if {[llength $points] > 0} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place $cell [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }

  for {set round 0} {$round < 20} {incr round} {
    foreach cell $cells {
      if {[llength [dict get $old_points $cell]] > 0} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach neighbour [dict get $links $cell] {
        if {[dict exists $place $neighbour]} {
          lassign [dict get $place $neighbour] px py
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          incr count
        }
      }
      if {$count > 0} {
        dict set place $cell [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
  }

  foreach cell $cells {
    if {![dict exists $place $cell]} {
      error "eco: $cell meets no placed cell"
    }
  }
  return $place
}

# worst slack on the extracted routes, in every mode at both corners
proc eco_worst_slacks {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set lines {}
  foreach scene {slow fast shift_slow shift_fast capture_slow capture_fast} {
    foreach delay {max min} {
      with_output_to_variable text {report_checks -scene $scene -path_delay $delay -format slack_only -digits 3}
      lappend lines "worst $delay slack, $scene: [tcl::mathfunc::min {*}[regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text]]"
    }
  }
  return $lines
}

# The net of a leaf of a new cone: a port's net, or the net on the pin of an old cell, which gets one
# if it has none. INDEX numbers a net that is made.
proc eco_leaf_net {block kind owner pin index} {
  if {$kind eq "port"} {
    return [[$block findBTerm $owner] getNet]
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL"} {
    return -code error "leaf $owner is not in the start database"
  }
  if {[[$inst getMaster] getName] eq "trellis"} {
    return -code error "a new gate reads trellis $pin directly and would need an antenna diode"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_leaf_$index]
    $iterm connect $net
  }
  return $net
}
