# pad order, west and east from south to north, north and south from west to east
set sides {
  IO_WEST {
    lhcp_data[0] lhcp_data[1] lhcp_data[2] lhcp_data[3] lhcp_data[4] VDD VSS lhcp_clk IOVDD IOVSS
    lhcp_data[5] lhcp_data[6] lhcp_data[7] lhcp_data[8] lhcp_data[9] VDD
  }
  IO_SOUTH {
    rhcp_data[0] rhcp_data[1] rhcp_data[2] rhcp_data[3] rhcp_data[4] VSS VDD rhcp_clk IOVSS IOVDD
    rhcp_data[5] rhcp_data[6] rhcp_data[7] rhcp_data[8] rhcp_data[9] VSS
  }
  IO_NORTH {
    spi_sclk spi_csn spi_mosi spi_miso VDD VSS IOVDD IOVSS out_clk out_data IOVDD IOVSS
    out_lock[0] out_lock[1] out_lock[2] out_irq
  }
  IO_EAST {
    IOVDD IOVSS VDD VSS scan_en test_mode VDD VSS core_clk rst_n VDD VSS scan_out[0] scan_out[1]
    IOVDD IOVSS
  }
}
set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows behind the seal ring and bond pads
set offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $offset

# every pad by its name, pad_<side>_<position>_<port or supply>
set block [ord::get_db_block]
set unplaced {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    dict set unplaced [string map {\\/ /} [$inst getName]] $inst
  }
}
set all_pads {}
foreach {row names} $sides {
  set side [string tolower [string range $row 3 end]]
  set position 0
  set pads {}
  foreach name $names {
    incr position
    set what [string tolower [regsub -all {\[(\d+)\]} $name {_\1}]]
    set pad [format "u_pads/pad_%s_%02d_%s" $side $position $what]
    if {![dict exists $unplaced $pad]} {
      error "no pad $pad at position $position of $row"
    }
    set inst [dict get $unplaced $pad]
    dict unset unplaced $pad
    set master [[$inst getMaster] getName]
    if {[dict exists $supply_masters $name]} {
      if {$master ne [dict get $supply_masters $name]} {
        error "$pad is a $master, not a $name pad"
      }
    } else {
      set pad_net [[$inst findITerm pad] getNet]
      if {$pad_net eq "NULL" || [lsearch -exact [lmap bterm [$pad_net getBTerms] {$bterm getName}] $name] < 0} {
        error "$pad is not the pad of port $name"
      }
    }
    lappend pads [$inst getName]
  }
  place_pads -row $row {*}$pads
  lappend all_pads {*}$pads
}
if {[dict size $unplaced]} {
  error "pads outside the pad order: [dict keys $unplaced]"
}

place_corners sg13g2_Corner

# fillers between pads, so that no two supply pads abut
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) $all_pads -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]
remove_io_rows
