# the constraints are read again so that the port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# the spare registers are on the tree now, and repair leaves them as they are
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# the scan stitching joins scan_in straight to the first register of its chain, so every input that
# meets logic directly, not through a buffer or a pad cell, gets a buffer at its pin
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare [lmap iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    expr {![string match CORE* [$master getType]] || [string match sg13g2_buf_* [$master getName]] ? [continue] : [$iterm getName]}
  }]
  if {[llength $bare]} {
    set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name ${name}_buffer -net_name ${name}_buffered
    puts "buffered [$bterm getName] before [llength $bare] pins"
  }
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
