source $::env(FLOW_DIR)/common.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x [expr {[$core xMax] - $size}]
set keepout_y [expr {[$core yMax] - $size}]

# northeast keep-out for the process monitor's probe pads: no rows, cells or metal below TopMetal1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
odb::dbBlockage_create $block $keepout_x $keepout_y [$core xMax] [$core yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x $keepout_y [$core xMax] [$core yMax]
}

# the scan enable reaches the core through its pad
set scan_enable {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}

keep_wrapper_cells
swap_scan_flops $scan_enable
