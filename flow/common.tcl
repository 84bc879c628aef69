# hand-placed library cells of the clock and reset wrappers
proc keep_wrapper_cells {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match */u_cell [$inst getName]] || $master eq "sg13g2_slgcp_1"} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "kept $kept wrapper cells"
}

# every register becomes its scan twin, with the scan input on its own output until the chains are stitched
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $pins Q]
    incr swapped
  }
  puts "swapped $swapped registers for scan registers"
}
