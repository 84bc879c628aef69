# a copy of the placed top with faults that the floorplan check must find
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# an SRAM turned by 90 degrees
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# a logic cell in the keep-out and a register without its scan twin
set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] fault_inverter]
$cell setLocation [expr {[$core xMax] - 50000}] [expr {[$core yMax] - 50000}]
$cell setPlacementStatus PLACED
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] fault_register

# a supply pad under the name that release 1.1 gave the sixth west pad
foreach inst [$block getInsts] {
  if {[string map {\\/ /} [$inst getName]] eq "u_pads/pad_west_06_vdd"} {
    $inst rename {u_pads\/pad_east_vdd_0}
  }
}

# the die of the outline before the whole chip was synthesized
$block setDieArea [odb::new_Rect 0 0 [ord::microns_to_dbu 2500] [ord::microns_to_dbu 2500]]

write_db $::env(BAD_DB)
