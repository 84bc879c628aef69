# Spare modules over the logic of the level. Each module is a block of gates with every input on a
# tie cell and one scan register, three rows high, so that a later fix can be wired in the metal
# layers alone. The cells are fixed, and all but the register are held from repair here; the register
# is held once the clock tree has reached it (spare_clock.tcl).
source $::env(FLOW_DIR)/scan_common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]

# kind, master, row in the module, and the tie cell of each input
set spare_module {
  flop sg13g2_sdfrbpq_1 0 {D tielo_a RESET_B tiehi}
  tiehi sg13g2_tiehi 0 {}
  mux2 sg13g2_mux2_1 1 {A0 tielo_b A1 tielo_b S tielo_b}
  aoi21 sg13g2_a21oi_1 1 {A1 tiehi A2 tiehi B1 tiehi}
  oai21 sg13g2_o21ai_1 1 {A1 tielo_a A2 tielo_a B1 tielo_a}
  nand2 sg13g2_nand2_1 1 {A tiehi B tiehi}
  tielo_a sg13g2_tielo 1 {}
  nor2 sg13g2_nor2_1 2 {A tielo_a B tielo_a}
  inv_a sg13g2_inv_1 2 {A tielo_a}
  inv_b sg13g2_inv_1 2 {A tielo_b}
  tielo_b sg13g2_tielo 2 {}
}
set tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set module_height [expr {3 * $row_height}]
set row_widths {0 0 0}
foreach {kind master_name row ties} $spare_module {
  lset row_widths $row [expr {[lindex $row_widths $row] + [[$db findMaster $master_name] getWidth]}]
}
set module_width [tcl::mathfunc::max {*}$row_widths]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box {margin 0}} {
  return [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# Places no module may take: macros with their halo, placement blockages (the keep-out among them),
# fixed cells, and the sample capture clusters beside the data pads, whose registers and clock
# multiplexers must stay next to their pads.
set blocked {}
set halo [ord::microns_to_dbu 20]
set sample_margin [ord::microns_to_dbu 60]
set sample_cells [dict create]
if {[info exists ::sample_nets]} {
  foreach net $::sample_nets {
    foreach iterm [$net getITerms] {
      dict set sample_cells [[$iterm getInst] getName] 1
    }
  }
  foreach polarization {lhcp rhcp} {
    dict set sample_cells u_core/u_clocks/u_${polarization}_clk_mux/u_cell 1
  }
}
set macros {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocked [box_list [$inst getBBox] $halo]
    lappend macros [box_list [$inst getBBox]]
  } elseif {[dict exists $sample_cells [$inst getName]]} {
    lappend blocked [box_list [$inst getBBox] $sample_margin]
    lappend logic [inst_center $inst]
  } elseif {[string match CORE* [$master getType]] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend blocked [box_list [$inst getBBox]]
  } elseif {[$master getType] eq "CORE"} {
    lappend logic [inst_center $inst]
  }
}

# Cells outside the core, such as the bond pads, are not logic. Global placement leaves some cells
# over the macros, where legalization moves them away; they are not counted either.
set logic [lmap point $logic {
  lassign $point x y
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    continue
  }
  set inside 0
  foreach box $macros {
    if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $box]} {
      set inside 1
      break
    }
  }
  expr {$inside ? [continue] : $point}
}]
foreach blockage [$block getBlockages] {
  lappend blocked [box_list [$blockage getBBox]]
}

# rows as plain lists, by the height of their lower edge
set row_boxes [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] \
    [lindex [$row getOrigin] 0] [$row getOrient]]
}

# The procedures below share the layout, the blocked places and the modules taken. The flow sources
# this file inside a procedure of its own, so they are kept as global variables.
set ::spare_layout [dict create core $core row_height $row_height row_boxes $row_boxes module_width $module_width \
  module_height $module_height]
set ::spare_blocked $blocked
set ::spare_places {}

# A module's place centred near a point: three rows from the one that holds the point, the site at or
# left of the centre, room in each row and nothing blocked. Gives left, bottom and the rows' orients.
proc module_place {x y} {
  lassign [dict values $::spare_layout] core row_height row_boxes module_width module_height
  set bottom [expr {[$core yMin] + (($y - $module_height / 2 - [$core yMin]) / $row_height) * $row_height}]
  set orients {}
  set left ""
  for {set row 0} {$row < 3} {incr row} {
    set row_bottom [expr {$bottom + $row * $row_height}]
    if {![dict exists $row_boxes $row_bottom]} {
      return {}
    }
    set fits 0
    foreach entry [dict get $row_boxes $row_bottom] {
      lassign $entry row_left row_right site origin orient
      if {$left eq ""} {
        set left [expr {$origin + (($x - $module_width / 2 - $origin) / $site) * $site}]
      }
      if {$left >= $row_left && $left + $module_width <= $row_right} {
        set fits 1
        lappend orients $orient
        break
      }
    }
    if {!$fits} {
      return {}
    }
  }
  set place [list $left $bottom [expr {$left + $module_width}] [expr {$bottom + $module_height}]]
  foreach other $::spare_blocked {
    if {[overlaps $place $other]} {
      return {}
    }
  }
  return [list $left $bottom $orients]
}

# the free place nearest to a point, within a square of SIZE around it
proc nearest_place {x y size} {
  set step [ord::microns_to_dbu 5]
  set offsets {}
  for {set dx [expr {-$size / 2}]} {$dx <= $size / 2} {incr dx $step} {
    for {set dy [expr {-$size / 2}]} {$dy <= $size / 2} {incr dy $step} {
      lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dx dy
    set found [module_place [expr {$x + $dx}] [expr {$y + $dy}]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

proc take_place {place} {
  lassign [dict values $::spare_layout] core row_height row_boxes module_width module_height
  lappend ::spare_places $place
  lassign $place left bottom
  lappend ::spare_blocked [list $left $bottom [expr {$left + $module_width}] [expr {$bottom + $module_height}]]
}

# The grid: the fewest tiles whose half diagonal is within the reach. A module stands at its tile's
# centre, or at the free place in the tile nearest to it; a tile without logic has none.
set best_tiles 0
for {set count 1} {$count <= 64} {incr count} {
  set half_x [expr {double([$core dx]) / (2 * $count)}]
  if {$half_x >= $reach} {
    continue
  }
  set other [expr {int(ceil([$core dy] / (2 * sqrt(double($reach) * $reach - $half_x * $half_x))))}]
  if {$best_tiles == 0 || $count * $other < $best_tiles} {
    set best_tiles [expr {$count * $other}]
    set columns $count
    set rows $other
  }
}
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $rows}]
set tile_logic [dict create]
foreach point $logic {
  lassign $point x y
  dict incr tile_logic [expr {min($columns - 1, ($x - [$core xMin]) / $step_x)}],[expr {min($rows - 1, ($y - [$core yMin]) / $step_y)}]
}
set empty 0
set full 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $tile_logic $column,$row]} {
      incr empty
      continue
    }
    set found [nearest_place [expr {[$core xMin] + $column * $step_x + $step_x / 2}] \
      [expr {[$core yMin] + $row * $step_y + $step_y / 2}] [expr {min($step_x, $step_y)}]]
    if {![llength $found]} {
      incr full
      continue
    }
    take_place $found
  }
}
set grid [llength $::spare_places]

# Logic that the grid leaves beyond reach, such as the far ends of the channels between SRAMs, gets a
# module of its own at the free place nearest to its farthest cell, 10 um inside the reach to allow
# for legalization.
proc centre {place} {
  lassign [dict values $::spare_layout] core row_height row_boxes module_width module_height
  lassign $place left bottom
  return [list [expr {$left + $module_width / 2}] [expr {$bottom + $module_height / 2}]]
}
set aim [expr {$reach - [ord::microns_to_dbu 10]}]
for {set added 0} {$added < 8} {incr added} {
  set centres [lmap place $::spare_places {centre $place}]
  set worst -1
  set worst_point {}
  foreach point $logic {
    lassign $point x y
    set nearest -1
    foreach module $centres {
      set distance [expr {hypot($x - [lindex $module 0], $y - [lindex $module 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $point
    }
  }
  if {$worst <= $aim} {
    break
  }
  set found [nearest_place {*}$worst_point $aim]
  if {![llength $found]} {
    error "spares: no room for a module within [ord::dbu_to_microns $aim] um of the logic at\
      [lmap value $worst_point {ord::dbu_to_microns $value}]"
  }
  take_place $found
}

# core_clk at the core side of its pad at the top, whose tree reaches the spare registers like any other
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set clock_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set registers [lmap inst [$block getInsts] {
  expr {[is_scan_register $inst] ? $inst : [continue]}
}]

proc nearest_register {registers x y} {
  set best ""
  set best_distance -1
  foreach inst $registers {
    lassign [inst_center $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# modules, numbered from the south-west: those of the grid, then those of the gaps
set index 0
foreach place $::spare_places {
  lassign $place left bottom orients
  set prefix [format spare_%02d $index]
  set cells [dict create]
  set x [list $left $left $left]
  foreach {kind master_name row ties} $spare_module {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [lindex $orients $row]
    $inst setLocation [lindex $x $row] [expr {$bottom + $row * $row_height}]
    $inst setPlacementStatus FIRM
    lset x $row [expr {[lindex $x $row] + [$master getWidth]}]
    dict set cells $kind $inst
  }
  foreach {kind master_name row ties} $spare_module {
    if {[dict exists $tie_outputs $master_name]} {
      set net [odb::dbNet_create $block ${prefix}_net_$kind]
      [[dict get $cells $kind] findITerm [dict get $tie_outputs $master_name]] connect $net
    }
  }
  foreach {kind master_name row ties} $spare_module {
    set inst [dict get $cells $kind]
    foreach {pin tie} $ties {
      [$inst findITerm $pin] connect [$block findNet ${prefix}_net_$tie]
    }
    if {$kind eq "flop"} {
      lassign [inst_center $inst] fx fy
      [$inst findITerm CLK] connect $clock_net
      # scan enable from the nearest register, whose net repair later splits into a tree
      [$inst findITerm SCE] connect [[[nearest_register $registers $fx $fy] findITerm SCE] getNet]
      [$inst findITerm Q] connect [odb::dbNet_create $block ${prefix}_net_q]
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach tie {tielo_a tielo_b tiehi} {
    [$block findNet ${prefix}_net_$tie] setDoNotTouch 1
  }
  incr index
}
puts "spares: $index modules, $grid on a grid of $columns by $rows tiles of\
  [format %.1f [ord::dbu_to_microns $step_x]] by [format %.1f [ord::dbu_to_microns $step_y]] um ($empty without logic,\
  $full without room) and [expr {$index - $grid}] at logic beyond [ord::dbu_to_microns $aim] um"
