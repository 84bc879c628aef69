# macro instances by their master and path, whose separators the database keeps escaped
proc find_macro {master pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    set path [string map {\\/ /} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $path]} {
      return [$inst getName]
    }
  }
  error "no $master instance matches $pattern"
}

set core [[ord::get_db_block] getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set middle_x [expr {($left + $right) / 2}]
set middle_y [expr {($bottom + $top) / 2}]

set sram $::env(SRAM)
set sram_width 416.64
set sram_height 191.34
set channel 60.0
set logic_channel 200.0

# LHCP delay banks, stacked against the west edge around the LHCP logic, pins facing it
place_macro -macro_name [find_macro $sram *u_lhcp/u_delay/u_bank_even/*] \
  -location [list $left [expr {$middle_y - $logic_channel / 2 - $sram_height}]] -orientation MX
place_macro -macro_name [find_macro $sram *u_lhcp/u_delay/u_bank_odd/*] \
  -location [list $left [expr {$middle_y + $logic_channel / 2}]] -orientation R0

# RHCP delay banks, side by side on the south edge, pins facing north
set south_x [expr {$left + 520.0}]
place_macro -macro_name [find_macro $sram *u_rhcp/u_delay/u_bank_even/*] \
  -location [list $south_x $bottom] -orientation MX
place_macro -macro_name [find_macro $sram *u_rhcp/u_delay/u_bank_odd/*] \
  -location [list [expr {$south_x + $sram_width + $channel}] $bottom] -orientation MX

# capture banks on the north edge, west of the keep-out, pins facing south
set north_x [expr {$right - $::env(KEEPOUT_SIZE) - 2 * $sram_width - $channel - 20.0}]
place_macro -macro_name [find_macro $sram *u_capture/u_bank_lhcp/*] \
  -location [list $north_x [expr {$top - $sram_height}]] -orientation R0
place_macro -macro_name [find_macro $sram *u_capture/u_bank_rhcp/*] \
  -location [list [expr {$north_x + $sram_width + $channel}] [expr {$top - $sram_height}]] -orientation R0

# trellis at the centre, decisions facing west and south
set trellis [find_macro trellis *u_trellis]
set trellis_size [ord::dbu_to_microns [[[[ord::get_db_block] findInst $trellis] getMaster] getWidth]]
place_macro -macro_name $trellis \
  -location [list [expr {$middle_x - $trellis_size / 2}] [expr {$middle_y - $trellis_size / 2}]] -orientation R0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
