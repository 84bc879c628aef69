# the abstract of trellis states no antenna values, so the router can't see the gates behind its
# inputs: a diode stands beside each of its inputs and beside each gate that its outputs drive
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_diodes 0

proc add_diode {block diode net x y} {
  set inst [odb::dbInst_create $block $diode block_antenna_$::antenna_diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::antenna_diodes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trellis"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL SCAN RESET}} {
      continue
    }
    set box [$iterm getBBox]
    if {[$iterm isInputSignal]} {
      add_diode $block $diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net $x $y
      }
    }
  }
}
puts "placed $::antenna_diodes antenna diodes at the trellis pins and the gates that it drives"

# The sample pad nets keep no repair cell, so the router's antenna repair leaves them alone, and one
# reached 210 on Metal5 against 200 (run 32). A diode stands beside each of their registers.
set sample_diodes $::antenna_diodes
foreach pad [$block getInsts] {
  if {![string match *_?hcp_data_* [$pad getName]] || [[$pad getMaster] getName] ne "sg13g2_IOPadIn"} {
    continue
  }
  set net [[$pad findITerm p2c] getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $pad} {
      lassign [[$load getInst] getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
  $net setDoNotTouch $kept
}
puts "placed [expr {$::antenna_diodes - $sample_diodes}] antenna diodes at the sample registers"

global_connect
detailed_placement
check_placement -verbose

# the repairs on global routes see the test modes too
source $::env(FLOW_DIR)/test_modes.tcl
