source $::env(FLOW_DIR)/scan_common.tcl

proc segment_length {segment} {
  return [expr {[llength $segment] ? $::scan_length([lindex $segment 0]) : 0}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_wire {elements from to} {
  set length 0
  set at $from
  foreach element $elements {
    set next [lrange $element 1 2]
    incr length [distance $at $next]
    set at $next
  }
  return [expr {$length + [distance $at $to]}]
}

proc nearest_path {elements from} {
  set path {}
  set at $from
  while {[llength $elements]} {
    set best 0
    set best_distance -1
    foreach element $elements index [lsearch -all $elements *] {
      set gap [distance $at [lrange $element 1 2]]
      if {$best_distance < 0 || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    set element [lindex $elements $best]
    lappend path $element
    set at [lrange $element 1 2]
    set elements [lreplace $elements $best $best]
  }
  return $path
}

# strips across the region, walked back and forth; every strip direction, count parity and
# starting side is tried, and the shortest wire from the chain's start to its end is kept
proc serpentine {elements from to} {
  if {[llength $elements] < 2} {
    return $elements
  }
  set base [expr {max(2, int(round(sqrt([llength $elements] / 2.0))))}]
  set best {}
  set best_wire -1
  foreach along {1 2} {
    set across [expr {3 - $along}]
    set along_values [lmap element $elements {lindex $element $along}]
    set across_values [lmap element $elements {lindex $element $across}]
    set along_min [tcl::mathfunc::min {*}$along_values]
    set along_span [expr {[tcl::mathfunc::max {*}$along_values] - $along_min + 1}]
    set across_min [tcl::mathfunc::min {*}$across_values]
    set across_span [expr {[tcl::mathfunc::max {*}$across_values] - $across_min + 1}]
    foreach strips [list $base [expr {$base + 1}]] {
      foreach reverse {0 1} {
        foreach turn {0 1} {
          set keyed {}
          foreach element $elements {
            set strip [expr {([lindex $element $across] - $across_min) * $strips / $across_span}]
            if {$reverse} {
              set strip [expr {$strips - 1 - $strip}]
            }
            set position [expr {[lindex $element $along] - $along_min}]
            if {($strip % 2) != $turn} {
              set position [expr {$along_span - 1 - $position}]
            }
            lappend keyed [list [expr {$strip * $along_span + $position}] $element]
          }
          set order [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
          set wire [chain_wire $order $from $to]
          if {$best_wire < 0 || $wire < $best_wire} {
            set best $order
            set best_wire $wire
          }
        }
      }
    }
  }
  return $best
}

# the register that leaves a chain for a partition segment or for the scan output must be free to
# take a second load, so a synchronizer stage there swaps places with the nearest register before it
proc settle_exits {elements} {
  set exits {}
  foreach element $elements index [lsearch -all $elements *] {
    if {$index > 0 && [string match segment_* [lindex $element 0]]} {
      lappend exits [expr {$index - 1}]
    }
  }
  lappend exits [expr {[llength $elements] - 1}]
  foreach exit $exits {
    if {[lindex $elements $exit 4]} {
      continue
    }
    for {set index [expr {$exit - 1}]} {$index >= 0} {incr index -1} {
      set element [lindex $elements $index]
      if {[lindex $element 4] && [lindex $element 3] eq "rising" && ![string match segment_* [lindex $element 0]]} {
        set elements [linsert [lreplace $elements $index $index] $exit $element]
        break
      }
    }
  }
  return $elements
}

# trellis drives each scan output port through a buffer that synthesis tied low
proc drive_port {bterm net} {
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "no buffer drives [$bterm getName]"
  }
  set input [[$driver getInst] findITerm A]
  $input disconnect
  $input connect $net
}

# the top holds each scan output low in functional mode with an AND gate on test_mode,
# placed inside the core next to the pad
proc gate_output {block db pad net test_mode index} {
  set c2p [$pad findITerm c2p]
  set output [odb::dbNet_create $block scan_out_core_$index]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_out_gate_$index]
  $c2p disconnect
  $c2p connect $output
  [$gate findITerm X] connect $output
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $net
  set core [$block getCoreArea]
  lassign [rect_center [$c2p getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

proc feeds_inst {net name} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $name} {
      return 1
    }
  }
  return 0
}

# A partition segment never follows a register that also feeds the partition, because the
# partition's timing model cannot take two of its inputs from one register. The segment moves
# ahead of such registers.
proc segment_after_free_register {elements partition} {
  set position [lsearch -index 0 -glob $elements segment_*]
  while {$position > 0 && [feeds_inst $::scan_output([lindex $elements $position-1 0]) $partition]} {
    set segment [lindex $elements $position]
    lset elements $position [lindex $elements $position-1]
    lset elements $position-1 $segment
    incr position -1
  }
  return $elements
}

proc remove_idle_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set level [$block getName]
set core [$block getCoreArea]

# chain elements
# a register takes the chain on SCD and passes it on from Q; a partition segment takes it on its
# scan_in pin, passes it on from its scan_out pin and counts as many cells as its chain holds
array unset ::scan_input
array unset ::scan_output
array unset ::scan_length
set registers {}
foreach inst [$block getInsts] {
  if {![is_scan_register $inst]} {
    continue
  }
  set id [$inst getName]
  set ::scan_input($id) [$inst findITerm SCD]
  set ::scan_output($id) [[$inst findITerm Q] getNet]
  set ::scan_length($id) 1
  lappend registers [list $id {*}[inst_center $inst] [clock_edge $inst] [chain_end_allowed $inst]]
}
puts "scan: [llength $registers] registers at $level"

# chain starts and ends
set chains {}
if {$level eq "trellis"} {
  foreach index {0 1} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    lappend chains [dict create index $index start_net [$input getNet] start [rect_center [$input getBBox]] \
      end [rect_center [$output getBBox]] port $output segment {}]
  }
  set pins [lmap chain $chains {dict get $chain start}]
  set spread_x [expr {abs([lindex $pins 0 0] - [lindex $pins 1 0])}]
  set spread_y [expr {abs([lindex $pins 0 1] - [lindex $pins 1 1])}]
  set axis [expr {$spread_x > $spread_y ? 1 : 2}]
  set ascending [expr {[lindex $pins 0 [expr {$axis - 1}]] <= [lindex $pins 1 [expr {$axis - 1}]]}]
} else {
  set test_mode [pad_core_net $block test_mode]
  set partition [find_inst_by_master trellis]
  set segments [read_segments $::env(TRELLIS_SCAN)]
  foreach {index data_port} {0 lhcp_data[0] 1 rhcp_data[0]} {
    set p2c [[pad_of_port $block $data_port] findITerm p2c]
    set pad [pad_of_port $block "scan_out\[$index\]"]
    set id "segment_$index"
    set ::scan_input($id) [$partition findITerm "scan_in\[$index\]"]
    set output_term [$partition findITerm "scan_out\[$index\]"]
    if {[$output_term getNet] eq "NULL"} {
      $output_term connect [odb::dbNet_create $block "scan_segment_out_$index"]
    }
    set ::scan_output($id) [$output_term getNet]
    set ::scan_length($id) [dict get $segments $index]
    set middle [midpoint [rect_center [$::scan_input($id) getBBox]] [rect_center [$output_term getBBox]]]
    lappend chains [dict create index $index start_net [$p2c getNet] start [rect_center [$p2c getBBox]] \
      end [rect_center [[$pad findITerm c2p] getBBox]] pad $pad segment [list $id {*}$middle rising 1]]
  }
}

# split the registers into two chains of equal length
# Trellis splits them across the edge that holds its scan pins. At the top the diagonal from the
# south-west corner of the core to the north-east one divides them, because both chains start at the
# south-west corner and end on the east side.
set total [llength $registers]
foreach chain $chains {
  incr total [segment_length [dict get $chain segment]]
}
set first_length [expr {($total + 1) / 2}]
set first_registers [expr {$first_length - [segment_length [dict get [lindex $chains 0] segment]]}]
if {$level eq "trellis"} {
  set keyed [lmap register $registers {list [lindex $register $axis] $register}]
  set order [expr {$ascending ? "-increasing" : "-decreasing"}]
} else {
  set keyed [lmap register $registers {
    list [expr {([lindex $register 2] - [$core yMin]) - ([lindex $register 1] - [$core xMin])}] $register
  }]
  set order -decreasing
}
set sorted [lmap pair [lsort -integer $order -index 0 $keyed] {lindex $pair 1}]
set parts [list [lrange $sorted 0 [expr {$first_registers - 1}]] [lrange $sorted $first_registers end]]

# order each chain: falling-edge registers first, then a path through the rest by location
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains part $parts {
  set index [dict get $chain index]
  set falling [lsearch -all -inline -index 3 $part falling]
  set rising [lsearch -all -inline -index 3 $part rising]
  if {[llength [dict get $chain segment]]} {
    lappend rising [dict get $chain segment]
  }
  set heads [nearest_path $falling [dict get $chain start]]
  set from [expr {[llength $heads] ? [lrange [lindex $heads end] 1 2] : [dict get $chain start]}]
  set body [settle_exits [serpentine $rising $from [dict get $chain end]]]
  set elements [concat $heads $body]
  if {$level ne "trellis"} {
    set elements [segment_after_free_register $elements [$partition getName]]
  }

  # stitch
  set net [dict get $chain start_net]
  foreach element $elements {
    set id [lindex $element 0]
    $::scan_input($id) disconnect
    $::scan_input($id) connect $net
    set net $::scan_output($id)
  }
  if {$level eq "trellis"} {
    drive_port [dict get $chain port] $net
  } else {
    gate_output $block $db [dict get $chain pad] $net $test_mode $index
  }

  set length 0
  foreach element $elements {
    incr length $::scan_length([lindex $element 0])
  }
  set head [path_name [lindex $elements 0 0]]
  set tail [path_name [lindex $elements end 0]]
  puts "scan: chain $index of $length cells, [llength $heads] falling-edge registers first, head $head, end $tail,\
    [format %.0f [ord::dbu_to_microns [chain_wire $elements [dict get $chain start] [dict get $chain end]]]] um"
  puts $report "chain $index length $length falling [llength $heads] head $head end $tail"
}
close $report
remove_idle_ties $block

# the scan output gates came after the supply rules were applied
global_connect
