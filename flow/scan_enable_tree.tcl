# The scan enable and the test enables of the clock gates reach thousands of pins. Repair buffers such
# nets for capacitance as long chains, so they are built here as trees of clusters of 8 by location,
# each buffer in the middle of what it drives, from the leaves up to the driver.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_loads [lrange $sorted $half end] $size]]
}

# kept cells, such as the clock gates, stay kept
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc repeater_output {inst} {
  return [$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
}

# buffers and inverter pairs that earlier repair put on the net go first
proc tree_loads {net inverted} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      lassign [tree_loads [[repeater_output $inst] getNet] [expr {$inverted ^ ($kind eq "inv")}]] below below_cells
      lappend loads {*}$below
      lappend cells $inst {*}$below_cells
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $loads $cells]
}

proc remove_buffers {net} {
  lassign [tree_loads $net 0] loads cells
  if {![llength $cells]} {
    return
  }
  foreach load $loads {
    if {[lindex $load 1]} {
      error "[$net getName] reaches [[[lindex $load 0] getInst] getName] inverted"
    }
  }
  foreach load $loads {
    move_load [lindex $load 0] $net
  }
  foreach inst $cells {
    set output [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc build_fanout_tree {net prefix} {
  set block [ord::get_db_block]
  remove_buffers $net
  set leaf [[ord::get_db] findMaster sg13g2_buf_2]
  set trunk [[ord::get_db] findMaster sg13g2_buf_4]
  set level 0
  set count 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      break
    }
    set master [expr {$level == 0 ? $leaf : $trunk}]
    set index 0
    foreach group [split_loads $loads 8] {
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master ${name}_buffer]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y iterm
        move_load $iterm $output
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr count $index
    incr level
  }
  puts "fanout tree on [$net getName]: $count buffers in $level levels"
}

# the scan enable enters the top through its pad
set block [ord::get_db_block]
if {$::env(DESIGN_NAME) eq "trellis"} {
  set scan_enable [[$block findBTerm scan_en] getNet]
} else {
  set scan_enable [pad_core_net $block scan_en]
}

# the test enables first, so that their cells are placed loads of the scan enable tree
set test_enables {}
foreach inst [$block getInsts] {
  if {[string match gate_test_enable_*_cell [$inst getName]]} {
    lappend test_enables $inst
  }
}
foreach inst $test_enables {
  build_fanout_tree [[$inst findITerm Y] getNet] [string map {_cell {}} [$inst getName]]_tree
}
build_fanout_tree $scan_enable scan_enable_tree
global_connect
