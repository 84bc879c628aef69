set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

# TopMetal1 shape of a pad cell's supply pin nearest the core
proc core_side_rail {inst pin core} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set transform [$inst getTransform]
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set gap [expr {max([$core yMin] - [lindex $shape 3], [lindex $shape 1] - [$core yMax])}]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap {*}$shape]
      }
    }
  }
  return [lrange $best 1 end]
}

# obstructions of a pad cell on one layer
proc blocked {inst layer} {
  set transform [$inst getTransform]
  set boxes {}
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# pad cells north and south of the core
set pads {}
foreach inst [$block getInsts] {
  if {![string match PAD* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] - 100000 || [$box xMax] > [$core xMax] + 100000} {
    continue
  }
  if {[$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin]} {
    lappend pads $inst
  }
}

# smallest via between the two top metals
set cut_via {}
foreach via [$block getVias] {
  if {[$via getBottomLayer] ne $top_metal1 || [$via getTopLayer] ne $top_metal2} {
    continue
  }
  set area [expr {double([[$via getBBox] getDX]) * [[$via getBBox] getDY]}]
  if {$cut_via eq {} || $area < [lindex $cut_via 1]} {
    set cut_via [list $via $area]
  }
}
set cut_via [lindex $cut_via 0]
set cut_pitch [expr {max([[$cut_via getBBox] getDX], [[$cut_via getBBox] getDY])}]

# The ring reaches the pads through straps on the west and east sides only, so the north and south
# supply pads were fed round the corners by the pad ring's rails. Each upright stripe is therefore
# carried on past the ring to its own rail in the pad cells beyond. A VSS stripe runs on in TopMetal1
# into the rail next to the core. A VDD stripe would cross that rail, so it runs on in TopMetal2 from
# the VDD ring and drops onto its rail through a column of cuts, and it is left out over a pad cell
# whose TopMetal2 obstruction reaches that rail.
set count [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pin [string tolower $net_name]

  # outer edges of the net's own ring on the north and south sides
  set ring_north {}
  set ring_south {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [$wire getDX] <= [$wire getDY]} {
        continue
      }
      if {[$wire yMin] >= [$core yMax]} {
        set ring_north [$wire yMax]
      } elseif {[$wire yMax] <= [$core yMin]} {
        set ring_south [$wire yMin]
      }
    }
  }

  set straps [odb::dbSWire_create $net ROUTED]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $top_metal1 || [$wire getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[$wire getDY] <= [$wire getDX]} {
        continue
      }
      foreach inst $pads {
        set rail [core_side_rail $inst $pin $core]
        if {$rail eq {}} {
          continue
        }
        lassign $rail x0 y0 x1 y1
        if {[$wire xMin] < $x0 || [$wire xMax] > $x1} {
          continue
        }
        set north [expr {$y0 >= [$core yMax]}]
        if {$north && [$wire yMax] >= $ring_north && [$wire yMax] < $y1} {
          set strap [list [$wire xMin] [$wire yMax] [$wire xMax] $y1]
        } elseif {!$north && [$wire yMin] <= $ring_south && [$wire yMin] > $y0} {
          set strap [list [$wire xMin] $y0 [$wire xMax] [$wire yMin]]
        } else {
          continue
        }
        if {$net_name eq "VSS"} {
          odb::dbSBox_create $straps $top_metal1 {*}$strap STRIPE
          dict incr count VSS
          continue
        }

        # a VDD strap starts inside the ring, which the stripe ends on
        set overlap [$wire getDX]
        if {$north} {
          set strap [lreplace $strap 1 1 [expr {[lindex $strap 1] - $overlap}]]
        } else {
          set strap [lreplace $strap 3 3 [expr {[lindex $strap 3] + $overlap}]]
        }
        set clear 1
        foreach obstruction [blocked $inst $top_metal2] {
          if {[overlaps $strap $obstruction]} {
            set clear 0
          }
        }
        if {!$clear} {
          continue
        }
        odb::dbSBox_create $straps $top_metal2 {*}$strap STRIPE
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        for {set y [expr {$y0 + $cut_pitch / 2}]} {$y + $cut_pitch / 2 <= $y1} {incr y $cut_pitch} {
          odb::dbSBox_create $straps $cut_via $x $y STRIPE
        }
        dict incr count VDD
      }
    }
  }
}
puts "pad straps: [dict get $count VSS] VSS and [dict get $count VDD] VDD stripes carried on to the north and south pad rails"
