# Every register of the tree is clocked about 2.9 ns after the core_clk pin at the slow corner,
# which leaves the pad paths of the status outputs and out_clk a few ps short once routed. The
# registers that pad_registers.tcl put beside their pads therefore take their clock from an
# earlier net of their own branch, through a buffer beside that net's driver, so that they run
# EARLY_CLOCK_SHIFT ahead of the tree. Hold on the paths that leave them is repaired next.
set ::block [ord::get_db_block]
set ::fanout_limit 8

# the first net up the branch of NET whose edge that leads NET's rising edge comes by TARGET ns at the
# slow corner and which has room for EXTRA more loads, with its polarity against NET; with EVEN set,
# only nets of NET's polarity
proc ::early_tap {net target extra even} {
  set inversions 0
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return {}
    }
    set input [[$driver findITerm A] getNet]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set output [$input getFirstOutput]
    set pin [get_pins "[[$output getInst] getName]/[[$output getMTerm] getName]"]
    set arrival [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
    set loads [expr {[llength [$input getITerms]] - 1}]
    if {$arrival <= $target && $loads + $extra <= $::fanout_limit && !($even && $inversions % 2)} {
      return [list $input $arrival [expr {$inversions % 2}]]
    }
    set net $input
  }
}

# a buffer, or an inverter where the polarity differs, beside the driver of TAP, driving a new net NAME
proc ::early_branch {tap inverted name} {
  set master [[ord::get_db] findMaster [expr {$inverted ? "sg13g2_inv_4" : "sg13g2_buf_4"}]]
  set cell [odb::dbInst_create $::block $master ${name}_[expr {$inverted ? "inverter" : "buffer"}]]
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set branch [odb::dbNet_create $::block $name]
  $branch setSigType CLOCK
  foreach iterm [$cell getITerms] {
    switch [[$iterm getMTerm] getName] {
      A {$iterm connect $tap}
      X - Y {$iterm connect $branch}
    }
  }
  return $branch
}

# buffers and inverters of the tree that NET alone fed, up the branch while they drive nothing else;
# returns how many were removed
proc ::early_prune {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set shift $::env(EARLY_CLOCK_SHIFT)
set early 0

foreach register $::pad_registers {
  set clock_pin [$register findITerm CLK]
  set leaf [$clock_pin getNet]
  set target [expr {[get_property [get_pins "[$register getName]/CLK"] arrival_max_rise] - $shift}]
  lassign [early_tap $leaf $target 1 1] tap arrival inverted
  if {$tap eq ""} {
    error "no net of the tree comes $shift ns before [$register getName]"
  }
  set branch [early_branch $tap $inverted early_clock_$early]
  $clock_pin disconnect
  $clock_pin connect $branch
  puts "[$register getName] clocked from [$tap getName] ([format %.3f $arrival] ns) instead of [$leaf getName]"
  incr early
}

# sample clocks
source $::env(FLOW_DIR)/sample_clocks.tcl

global_connect
source $::env(FLOW_DIR)/tree_repair.tcl

# hold and removal in the test modes
source $::env(FLOW_DIR)/test_modes.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN)
detailed_placement
check_placement -verbose
