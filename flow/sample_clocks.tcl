# The sample pads pass a falling edge 0.6 to 0.9 ns later than a rising one at the slow corner, and
# the falling-edge sample registers take that edge as their clock. Their window at the pins is
# centred only if the clock reaches them within about 0.3 ns of the test multiplexer, against the
# 1.5 ns or more of the domain's tree. The twenty sample registers of each polarization therefore take
# their clock from branches of their own: a buffer beside the multiplexer and, at each half of the
# pads, a buffer for the rising-edge registers and an inverter for the falling-edge ones. The pad
# drives the multiplexer directly, and tree cells left without loads are removed. The paths from the
# sample registers into the rest of the domain have their hold repaired next.
set block [ord::get_db_block]

proc ::sample_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

proc ::is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# inversions from NET up to TOP through buffers and inverters, or -1 if TOP is not reached
proc ::sample_polarity {net top} {
  set inversions 0
  while {$net ne $top} {
    set driver [sample_driver $net]
    if {$driver eq "" || ![is_tree_cell $driver]} {
      return -1
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inversions % 2}]
}

# a place INWARD microns into the core from the multiplexer and ALONG_OFFSET microns along its pad
# row; ALONG is 1 where the pads run upright
proc ::sample_place {mux along inward along_offset} {
  lassign [$mux getLocation] x y
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$along} {
    return [list [expr {$x + round($inward * $micron)}] [expr {$y + round($along_offset * $micron)}]]
  }
  return [list [expr {$x + round($along_offset * $micron)}] [expr {$y + round($inward * $micron)}]]
}

proc ::sample_cell {block master name x y input} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getName] in {X Y}} {
      $iterm connect $output
    }
  }
  return $output
}

foreach polarization {lhcp rhcp} {
  set mux [$block findInst u_core/u_clocks/u_${polarization}_clk_mux/u_cell]
  set pad_net ""
  foreach iterm [[[$block findBTerm ${polarization}_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
      set pad_net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  if {$mux eq "NULL" || $pad_net eq ""} {
    error "no test multiplexer or pad for ${polarization}_clk"
  }

  # the tree between the pad and the multiplexer; the multiplexer is kept from repair, so its input is
  # released for the change
  set held [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  set removed 0
  set tree {}
  set nets [list $pad_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_cell $inst] && [string match clkbuf_* [$inst getName]]} {
        lappend tree $inst
        lappend nets [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      }
    }
  }
  foreach inst $tree {
    set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $tree [$iterm getInst]] < 0} {
        if {[sample_polarity $output $pad_net] != 0} {
          error "[[$iterm getInst] getName] takes an inverted ${polarization}_clk before the multiplexer"
        }
        $iterm disconnect
        $iterm connect $pad_net
      }
    }
  }
  foreach inst [lreverse $tree] {
    set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  $mux setDoNotTouch $held

  # the pad drives the multiplexer alone, and its other loads through a buffer beside it
  set others [lmap iterm [$pad_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $mux} continue
    set iterm
  }]
  if {[llength $others]} {
    lassign [$mux getLocation] mux_x mux_y
    set monitor [sample_cell $block sg13g2_buf_2 ${polarization}_clock_monitor_buffer $mux_x $mux_y $pad_net]
    $monitor setSigType SIGNAL
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $monitor
    }
  }

  # sample registers by clock polarity
  set mux_output [[$mux findITerm X] getNet]
  set along [expr {$polarization eq "lhcp" ? 1 : 0}]
  # the head of a scan chain takes its scan input from a sample pad, so it is clocked like them
  set edges [dict create]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match "${polarization}_data\\\[*" [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_IOPadIn"} continue
      foreach load [[[[$iterm getInst] findITerm p2c] getNet] getITerms] {
        set pin [[$load getMTerm] getName]
        if {$pin ni {D SCD}} continue
        set register [$load getInst]
        if {$pin eq "SCD" && [[[$register findITerm D] getNet] getName] eq [[$load getNet] getName]} continue
        if {$pin eq "D"} {
          incr count
        }
        set polarity [sample_polarity [[$register findITerm CLK] getNet] $mux_output]
        if {$polarity < 0} {
          error "[$register getName] is not clocked through buffers and inverters from the multiplexer"
        }
        set location [$register getLocation]
        dict lappend edges [expr {$polarity ? "fall" : "rise"}] \
          [list [lindex $location $along] [lindex $location [expr {1 - $along}]] [$register getName] $register]
      }
    }
  }
  if {$count != 20} {
    error "$polarization has $count sample registers"
  }

  # Each edge's registers are split into halves by their place along the pad row. The falling-edge
  # registers stand in a stack near the clock pad, so a split at the multiplexer's place could put
  # them all on one branch.
  set groups [dict create]
  dict for {edge entries} $edges {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $entries]]]
    set low [expr {([llength $sorted] + 1) / 2}]
    dict set groups [list $edge low] [lmap entry [lrange $sorted 0 [expr {$low - 1}]] {lindex $entry 3}]
    dict set groups [list $edge high] [lmap entry [lrange $sorted $low end] {lindex $entry 3}]
  }

  # A trunk beside the multiplexer drives the domain's tree and a buffer at the middle of each group
  # of rising-edge registers. The inverters of the falling-edge registers sit beside the multiplexer,
  # which then drives three cells next to it.
  set tree_loads [lmap iterm [$mux_output getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  # the strong drivers stand apart, on rail segments of their own, so that no Metal1 rail near the
  # core ring feeds them all
  lassign [sample_place $mux $along 30 0] x y
  set trunk [sample_cell $block sg13g2_buf_16 ${polarization}_sample_trunk $x $y $mux_output]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $trunk
  }
  dict for {key registers} $groups {
    lassign $key edge half
    if {[llength $registers] > 8} {
      error "$polarization $edge $half: [llength $registers] registers on one branch"
    }
    set x 0
    set y 0
    foreach register $registers {
      lassign [$register getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    set side [expr {$half eq "low" ? -1 : 1}]
    if {$edge eq "fall"} {
      lassign [sample_place $mux $along 10 [expr {15 * $side}]] x y
    }
    set master [expr {$edge eq "fall" ? "sg13g2_inv_8" : "sg13g2_buf_8"}]
    # Port registers must sit within 0.75 ns of the mean arrival of their clock's registers, and the
    # domain's tree reaches the rest about 1.8 ns after the pin at the slow corner. The rising-edge
    # registers therefore take one more buffer beside the trunk, which also brings their window
    # nearer its centre.
    if {$edge eq "fall"} {
      set source $mux_output
    } else {
      lassign [sample_place $mux $along 45 [expr {12 * $side}]] lead_x lead_y
      set source [sample_cell $block sg13g2_buf_2 ${polarization}_sample_rise_${half}_lead $lead_x $lead_y $trunk]
    }
    set branch [sample_cell $block $master ${polarization}_sample_${edge}_$half $x $y $source]
    foreach register $registers {
      set clock_pin [$register findITerm CLK]
      set old [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $branch
      incr removed [early_prune $old]
    }
  }
  puts "$polarization: [llength [concat {*}[dict values $groups]]] registers on sample pads, $count of them sample registers, on [dict size $groups] branches of their own, $removed tree cells removed"

  # The core_clk tree may balance the multiplexer's test input with a chain of buffers beside it.
  # Those cells switch at the core clock, and on the Metal1 rails between the core ring and the
  # first stripes they took 57% of the rail's current limit at the fast corner beside the LHCP
  # multiplexer, so every core_clk tree cell within 30 um of the multiplexer moves 40 um further in.
  set core_root ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
      set core_root [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$mux getLocation] mux_x mux_y
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*_[$core_root getName]" [$inst getName]]} {
      continue
    }
    set place [$inst getLocation]
    set offset_along [expr {([lindex $place $along] - [lindex [list $mux_x $mux_y] $along]) / double($micron)}]
    set offset_in [expr {abs([lindex $place [expr {1 - $along}]] - [lindex [list $mux_x $mux_y] [expr {1 - $along}]]) / double($micron)}]
    if {abs($offset_along) < 30 && $offset_in < 30} {
      $inst setLocation {*}[sample_place $mux $along [expr {40 + $offset_in}] $offset_along]
      incr moved
    }
  }
  puts "$polarization: $moved core_clk tree cells moved 40 um in from the test multiplexer"
}
