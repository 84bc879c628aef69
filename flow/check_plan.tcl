# holds a placed level to the floorplan and scan targets; every miss prints FAIL and the run exits 1
set level $::env(DESIGN_NAME)
set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc path_of {inst} {
  return [string map {\\/ /} [$inst getName]]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# routing layers
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] routing_layers \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer {TopMetal1 TopMetal2} {
    if {[llength [$wire getShapes]] && [string first $layer [join [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}]]] >= 0} {
      lappend high [$net getName]
    }
  }
}
verdict [expr {[llength $high] == 0}] signal_wires "[llength $high] signal nets above Metal5"

# scan registers
set plain 0
set scan 0
set unlinked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfr} $master]} {
    incr plain
  } elseif {[regexp {^sg13g2_sdfr} $master]} {
    incr scan
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      incr unlinked
    }
  }
}
verdict [expr {$plain == 0 && $scan > 0 && $unlinked == 0}] scan_registers \
  "$scan scan registers, $plain plain registers, $unlinked without scan enable"

# clock gates
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
verdict [expr {$gates > 0}] clock_gates "$gates sg13g2_slgcp_1 gates"

# scan chains
source $::env(FLOW_DIR)/scan_common.tcl

proc pass_through {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]
}

# the chain pins reached from a net through buffers and inverters, each with its inversion
proc chain_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[pass_through $inst]} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    } elseif {($pin eq "SCD" && [is_scan_register $inst]) || [string match scan_in* $pin]} {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

# the net that drives a net through buffers and inverters, and whether it arrives inverted
proc source_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![pass_through [$driver getInst]]} {
      break
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

set segments {}
if {$level eq "akikiki"} {
  set segments [read_segments $::env(TRELLIS_SCAN_CHAINS)]
  set test_mode [pad_core_net $block test_mode]
}
set scan_total 0
foreach inst [$block getInsts] {
  if {[is_scan_register $inst]} {
    incr scan_total
  }
}

set visited [dict create]
set covered 0
set lengths {}
set chain_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index {0 1} {
  # chain ends
  if {$level eq "trellis"} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    lassign [source_net [[$block findBTerm "scan_out\[$index\]"] getNet]] exit_net inverted
    set gated [expr {!$inverted}]
    set gate_detail [expr {$inverted ? "inverted" : "through buffers"}]
  } else {
    set net [pad_core_net $block [lindex {lhcp_data[0] rhcp_data[0]} $index]]
    set c2p [[pad_of_port $block "scan_out\[$index\]"] findITerm c2p]
    lassign [source_net [$c2p getNet]] gate_net gate_inverted
    set gate [net_driver $gate_net]
    set exit_net NULL
    set gated 0
    set gate_detail "no gate"
    if {$gate ne "" && !$gate_inverted && [string match sg13g2_and2_* [[[$gate getInst] getMaster] getName]]} {
      set inputs [lmap pin {A B} {source_net [[[$gate getInst] findITerm $pin] getNet]}]
      set enable [lsearch -exact -index 0 $inputs $test_mode]
      if {$enable >= 0 && [lindex $inputs $enable 1] == 0 && [lindex $inputs [expr {1 - $enable}] 1] == 0} {
        set exit_net [lindex $inputs [expr {1 - $enable}] 0]
        set gated 1
      }
      set gate_detail "[[[$gate getInst] getMaster] getName] [path_name [[$gate getInst] getName]]"
    }
  }

  # walk the chain
  set length 0
  set edges {}
  set problems {}
  set elements {}
  while {1} {
    set loads [chain_loads $net]
    if {$exit_net ne "NULL" && $net eq $exit_net} {
      if {[llength $loads]} {
        lappend problems "the chain goes on past its end"
      }
      break
    }
    if {[llength $loads] != 1} {
      lappend problems "[llength $loads] chain loads on net [path_name [$net getName]] after $length cells"
      break
    }
    lassign [lindex $loads 0] iterm inverted
    if {$inverted} {
      lappend problems "inverted before [path_name [[$iterm getInst] getName]]"
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set key "$name/[[$iterm getMTerm] getName]"
    if {[dict exists $visited $key]} {
      lappend problems "[path_name $key] reached twice"
      break
    }
    dict set visited $key $index
    if {[is_scan_register $inst]} {
      incr length
      incr covered
      lappend edges [clock_edge $inst]
      lappend elements [list $name [chain_end_allowed $inst] register]
      set net [[$inst findITerm Q] getNet]
    } else {
      regexp {scan_in\[(\d+)\]} [[$iterm getMTerm] getName] -> segment
      if {![dict exists $segments $segment]} {
        lappend problems "no known segment behind [[$iterm getMTerm] getName]"
        break
      }
      incr length [dict get $segments $segment]
      lappend elements [list $name 1 segment]
      set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
    }
    if {$net eq "NULL"} {
      lappend problems "open after [path_name $name]"
      break
    }
  }
  lappend lengths $length
  set head [expr {[llength $elements] ? [path_name [lindex $elements 0 0]] : "none"}]
  set tail [expr {[llength $elements] ? [path_name [lindex $elements end 0]] : "none"}]
  verdict [expr {[llength $problems] == 0}] scan_chain_$index \
    "$length cells from [expr {$level eq "trellis" ? "scan_in\[$index\]" : [lindex {lhcp_data[0] rhcp_data[0]} $index]}], head $head, end $tail [lrange $problems 0 2]"
  puts $chain_report "chain $index length $length head $head end $tail"

  # edges: every falling-edge register ahead of every rising one
  set first_rising [lsearch $edges rising]
  set late_falling [expr {$first_rising < 0 ? -1 : [lsearch -start $first_rising $edges falling]}]
  set falling [llength [lsearch -all $edges falling]]
  verdict [expr {$late_falling < 0}] scan_edges_$index \
    "$falling falling-edge registers, [expr {$late_falling < 0 ? "all at the head" : "one at register [expr {$late_falling + 1}]"}]"

  # exits: no synchronizer stage leaves the chain
  set exits {}
  foreach element $elements position [lsearch -all $elements *] {
    if {[lindex $element 2] eq "segment" && $position > 0} {
      lappend exits [lindex $elements [expr {$position - 1}]]
    }
  }
  if {[llength $elements]} {
    lappend exits [lindex $elements end]
  }
  set bad_exits {}
  foreach exit $exits {
    if {![lindex $exit 1]} {
      lappend bad_exits [path_name [lindex $exit 0]]
    }
  }
  verdict [expr {[llength $bad_exits] == 0 && [llength $exits]}] scan_exits_$index \
    "[llength $exits] registers leave the chain, synchronizer stages among them: [llength $bad_exits] $bad_exits"
  verdict $gated scan_output_$index "scan_out\[$index\] driven from the chain end, $gate_detail"
}
close $chain_report

verdict [expr {$covered == $scan_total}] scan_coverage "$covered of $scan_total scan registers on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
set imbalance [expr {$longest ? 100.0 * ($longest - [tcl::mathfunc::min {*}$lengths]) / $longest : 100.0}]
verdict [expr {$imbalance <= 5.0}] scan_balance [format "chains of %s cells, %.2f%% apart (5%% at most)" [join $lengths " and "] $imbalance]

# scan enable tree
set scan_port [$block findBTerm scan_en]
set root [expr {$level eq "trellis" ? [$scan_port getNet] : [pad_core_net $block scan_en]}]
set queue [list [list $root 0]]
set sinks 0
set inverted_sinks 0
set widest 0
set foreign {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    # the test enable cells of the clock gates pass the scan enable on, with the registers' reset
    if {[pass_through $inst] || ($pin eq "A_N" && [string match gate_test_enable_*_cell [$inst getName]])} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
        }
      }
    } elseif {$pin in {SCE scan_en}} {
      incr sinks
      incr inverted_sinks $inverted
    } else {
      lappend foreign "[path_name [$inst getName]]/$pin"
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set expected_sinks [expr {$scan_total + $gates + ($level eq "akikiki" ? 1 : 0)}]
verdict [expr {$sinks == $expected_sinks && $inverted_sinks == 0 && $widest <= 8 && [llength $foreign] == 0}] scan_enable \
  "$sinks of $expected_sinks enable pins on a buffer tree, $inverted_sinks inverted, fanout at most $widest (8 at most),\
  other loads: [llength $foreign] [lrange $foreign 0 3]"

# cell area and utilization
set cell_area 0.0
set sram_area 0.0
set block_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {[string match CORE* $type] && ![string match *FILL* $type] && ![string match *SPACER* $type]} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[$master getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    set sram_area [expr {$sram_area + $area}]
  }
}

if {$level eq "trellis"} {
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set file [open $::env(REPORTS_DIR)/cell_area.txt w]
  puts $file $cell_area
  close $file
  verdict [expr {abs([um [$core dx]] - [um [$core dy]]) < 5.0 && abs([um [[$block getDieArea] dx]] - 440) < 1}] outline \
    "core [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um"
  verdict [expr {$utilization >= 40.0 && $utilization <= 60.0}] utilization [format "%.1f%% (40 to 60%% at placement)" $utilization]

  # pin sides
  set sides {in_ bottom dec_ left out_ top core_clk right rst_n right scan_ right}
  set wrong {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      set layers [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]
      if {[lsort -unique $layers] ne "TopMetal1"} {
        lappend wrong "[$bterm getName] on $layers"
      }
      continue
    }
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {$x <= [$die xMin] + 1000 ? "left" : $x >= [$die xMax] - 1000 ? "right" : $y <= [$die yMin] + 1000 ? "bottom" : "top"}]
    foreach {prefix expected} $sides {
      if {[string match $prefix* $name]} {
        if {$side ne $expected} {
          lappend wrong "$name on $side"
        }
        break
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] misplaced: [lrange $wrong 0 5]"
} else {
  set keepout [expr {$::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]
  set trellis_cells [expr {[file exists $::env(TRELLIS_CELL_AREA)] ? [read -nonewline [open $::env(TRELLIS_CELL_AREA)]] : -1}]
  verdict [expr {$trellis_cells > 0}] trellis_area "trellis cell area $trellis_cells um2"
  set utilization [expr {100.0 * ($cell_area + $trellis_cells + $sram_area) / ($core_area - $keepout)}]
  verdict [expr {$utilization <= 52.0}] utilization [format "%.1f%% of the core less the keep-out (52%% at most)" $utilization]
  set die [$block getDieArea]
  lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
  set die_side [expr {$die_x1 - $die_x0}]
  verdict [expr {abs([$core dx] - [$core dy]) <= 5000 && [$die dx] == [$die dy] && abs([um [$die dx]] - $die_side) < 1}] outline \
    "die [um [[$block getDieArea] dx]] um square, core [um [$core dx]] x [um [$core dy]] um"

  # keep-out
  set size [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
  set box [odb::new_Rect [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getBBox] getBox] ne "" && [$box overlaps [[$inst getBBox] getBox]] && ![[$inst getMaster] isPad]} {
      set overlap [$box intersect [[$inst getBBox] getBox]]
      if {[$overlap area] > 0} {
        lappend inside [path_of $inst]
      }
    }
  }
  verdict [expr {[llength $inside] == 0}] keepout_cells "[llength $inside] instances: [lrange $inside 0 4]"
  set rows 0
  foreach row [$block getRows] {
    set overlap [$box intersect [$row getBBox]]
    if {[$box overlaps [$row getBBox]] && [$overlap area] > 0} {
      incr rows
    }
  }
  verdict [expr {$rows == 0}] keepout_rows "$rows rows"
  set metal {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 5} {
          continue
        }
        set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$box overlaps $rect] && [[$box intersect $rect] area] > 0} {
          lappend metal "[$net getName] [$layer getName]"
        }
      }
    }
  }
  verdict [expr {[llength $metal] == 0}] keepout_metal "[llength $metal] supply shapes below TopMetal1: [lrange $metal 0 3]"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set rect [[$obstruction getBBox] getBox]
    if {[$rect contains $box]} {
      lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
  }
  verdict [expr {[lsort $blocked] eq {Metal1 Metal2 Metal3 Metal4 Metal5}}] keepout_obstructions "layers blocked: $blocked"

  # pad order
  set expected {
    left {lhcp_data[0] lhcp_data[1] lhcp_data[2] lhcp_data[3] lhcp_data[4] VDD VSS lhcp_clk IOVDD IOVSS
          lhcp_data[5] lhcp_data[6] lhcp_data[7] lhcp_data[8] lhcp_data[9] VDD}
    bottom {rhcp_data[0] rhcp_data[1] rhcp_data[2] rhcp_data[3] rhcp_data[4] VSS VDD rhcp_clk IOVSS IOVDD
            rhcp_data[5] rhcp_data[6] rhcp_data[7] rhcp_data[8] rhcp_data[9] VSS}
    top {spi_sclk spi_csn spi_mosi spi_miso VDD VSS IOVDD IOVSS out_clk out_data IOVDD IOVSS
         out_lock[0] out_lock[1] out_lock[2] out_irq}
    right {IOVDD IOVSS VDD VSS scan_en test_mode VDD VSS core_clk rst_n VDD VSS scan_out[0] scan_out[1]
           IOVDD IOVSS}
  }
  set kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
  set die [$block getDieArea]
  set found {left {} bottom {} top {} right {}}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
      continue
    }
    if {[dict exists $kinds $master]} {
      set label [dict get $kinds $master]
    } else {
      set label ?
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set label [$bterm getName]
          }
        }
      }
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [path_of $inst]
    if {$x < [$core xMin]} {
      dict lappend found left [list $y $label $name]
    } elseif {$x > [$core xMax]} {
      dict lappend found right [list $y $label $name]
    } elseif {$y < [$core yMin]} {
      dict lappend found bottom [list $x $label $name]
    } else {
      dict lappend found top [list $x $label $name]
    }
  }
  set compass {left west bottom south top north right east}
  foreach side {left bottom top right} {
    set pads [lsort -integer -index 0 [dict get $found $side]]
    set order [lmap pad $pads {lindex $pad 1}]
    verdict [expr {$order eq [list {*}[dict get $expected $side]]}] pads_$side "[llength $order] pads: $order"

    # instance names by side, position and pin
    set misnamed {}
    set position 0
    foreach pad $pads {
      incr position
      set what [string tolower [regsub -all {\[(\d+)\]} [lindex $pad 1] {_\1}]]
      if {[lindex $pad 2] ne [format "u_pads/pad_%s_%02d_%s" [dict get $compass $side] $position $what]} {
        lappend misnamed "[lindex $pad 2] at position $position"
      }
    }
    verdict [expr {[llength $misnamed] == 0}] pad_names_$side \
      "[expr {[llength $pads] - [llength $misnamed]}] of [llength $pads] named by side, position and pin $misnamed"
  }

  # macros: SRAMs never turned by 90 degrees, pins towards their logic, each in its region
  set half [expr {([$core xMin] + [$core xMax]) / 2}]
  set band [ord::microns_to_dbu 500]
  set regions {
    u_lhcp/u_delay/u_bank_even {west MX}
    u_lhcp/u_delay/u_bank_odd {west R0}
    u_rhcp/u_delay/u_bank_even {south MX}
    u_rhcp/u_delay/u_bank_odd {south MX}
    u_capture/u_bank_lhcp {north R0}
    u_capture/u_bank_rhcp {north R0}
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set path [path_of $inst]
    set box [$inst getBBox]
    if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
      set orient [$inst getOrient]
      set region ?
      set want ?
      dict for {pattern plan} $regions {
        if {[string match *$pattern/* $path]} {
          lassign $plan region want
        }
      }
      set inside [expr {
        $region eq "west" ? [$box xMin] < [$core xMin] + $band :
        $region eq "south" ? [$box yMin] < [$core yMin] + $band :
        $region eq "north" ? [$box yMax] > [$core yMax] - $band && [$box xMax] <= [$core xMax] - $size : 0}]
      verdict [expr {$orient eq $want && $inside}] macro_$path "$orient in the $region band (plan: $want)"
    } elseif {$master eq "trellis"} {
      set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $half)}]
      set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - ([$core yMin] + [$core yMax]) / 2)}]
      verdict [expr {[$inst getOrient] eq "R0" && $dx < 100000 && $dy < 100000}] macro_$path \
        "[$inst getOrient], centre [um $dx] and [um $dy] um from the core centre"
    }
  }
}

puts "$level: [format %.1f $utilization]% utilization, $failures failed"
if {$failures} {
  exit 1
}
