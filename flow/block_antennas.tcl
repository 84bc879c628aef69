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

global_connect
detailed_placement
check_placement -verbose

# the repairs on global routes see the test modes too
source $::env(FLOW_DIR)/test_modes.tcl
