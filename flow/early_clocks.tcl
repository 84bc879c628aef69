# Every register of the tree is clocked about 2.9 ns after the core_clk pin at the slow corner,
# which leaves the pad paths of the status outputs and out_clk a few ps short once routed. The
# registers that pad_registers.tcl put beside their pads therefore take their clock from an
# earlier net of their own branch, through a buffer beside that net's driver, so that they run
# EARLY_CLOCK_SHIFT ahead of the tree. Hold on the paths that leave them is repaired next.
set shift $::env(EARLY_CLOCK_SHIFT)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set early 0

foreach register $::pad_registers {
  set clock_pin [$register findITerm CLK]
  set leaf [$clock_pin getNet]
  set target [expr {[get_property [get_pins "[$register getName]/CLK"] arrival_max_rise] - $shift}]

  # walk up the branch, keeping the polarity of the leaf net
  set net $leaf
  set inversions 0
  set tap ""
  while 1 {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    if {$inversions % 2 == 0} {
      set source [[$input getFirstOutput] getInst]
      set arrival [get_property [get_pins "[$source getName]/[[[$input getFirstOutput] getMTerm] getName]"] arrival_max_rise]
      if {$arrival <= $target} {
        set tap $input
        break
      }
    }
    set net $input
  }
  if {$tap eq ""} {
    error "no net of the tree comes $shift ns before [$register getName]"
  }

  set name early_clock_$early
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  lassign [[[$tap getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block $name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm X] connect $branch
  $clock_pin disconnect
  $clock_pin connect $branch
  puts "[$register getName] clocked from [$tap getName] ([format %.3f $arrival] ns) instead of [$leaf getName]"
  incr early
}

global_connect
source $::env(FLOW_DIR)/tree_repair.tcl

# hold and removal in the test modes
source $::env(FLOW_DIR)/test_modes.tcl
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(TEST_HOLD_MARGIN)
detailed_placement
check_placement -verbose
