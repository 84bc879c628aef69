source [file join [file dirname [info script]] flat_load.tcl]

set block $::env(PORT_SKEW_BLOCK)
set clock [get_clocks $::env(PORT_SKEW_CLOCK)]
set period [get_property $clock period]
set limit [expr {max($::env(PORT_SKEW_SHARE) * $period, $::env(PORT_SKEW_FLOOR))}]

proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $inst] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# the registers on each side of every data pin of the block
set data_pins [get_pins -of_objects [get_cells $block] -filter "direction != internal"]
set data_pins [lsearch -all -inline -not -regexp [lmap pin $data_pins {get_full_name $pin}] {/(core_clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}]
set pairs {}
set registers [dict create]
foreach name $data_pins {
  set pin [get_pins $name]
  set launch [get_fanin -to $pin -startpoints_only -flat]
  set capture [lmap end [get_fanout -from $pin -endpoints_only -flat] {clock_pin $end}]
  set launch [lsearch -all -inline -not -exact [lmap start $launch {
    expr {[get_property $start is_register_clock] ? $start : ""}
  }] ""]
  set capture [lsearch -all -inline -not -exact $capture ""]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    fail port_skew "$name has [llength $launch] launching and [llength $capture] capturing registers"
  }
  foreach from $launch {
    dict set registers [get_full_name $from] [latency $from]
    foreach to $capture {
      dict set registers [get_full_name $to] [latency $to]
      lappend pairs [list [get_full_name $from] [get_full_name $to] $name]
    }
  }
}

# mean arrival at every register of the block, which its port budgets count from
set block_latencies {}
foreach pin [all_registers -clock_pins] {
  if {[string match $block/* [get_full_name $pin]]} {
    lappend block_latencies [latency $pin]
  }
}
if {[llength $block_latencies] == 0} {
  fail port_skew "no register clock pin inside $block"
}
set mean [expr {[tcl::mathop::+ {*}$block_latencies] / [llength $block_latencies]}]

# each register against that mean, and each register pair that a port joins
set worst_offset 0.0
set worst_register ""
set top_latencies {}
set port_latencies {}
dict for {register value} $registers {
  if {[string match $block/* $register]} {
    lappend port_latencies $value
  } else {
    lappend top_latencies $value
  }
  if {abs($value - $mean) > abs($worst_offset)} {
    set worst_offset [expr {$value - $mean}]
    set worst_register $register
  }
}
set worst_skew 0.0
set worst_pair ""
foreach pair $pairs {
  lassign $pair from to port
  set skew [expr {[dict get $registers $to] - [dict get $registers $from]}]
  if {abs($skew) > abs($worst_skew)} {
    set worst_skew $skew
    set worst_pair "$from to $to through $port"
  }
}

set report [open $::env(FLAT_REPORTS)/port_skew_$corner.txt w]
puts $report "registers\tlatency_ns\toffset_ns"
dict for {register value} $registers {
  puts $report [format "%s\t%.4f\t%+.4f" $register $value [expr {$value - $mean}]]
}
close $report

puts [format "latency %s: block mean %.3f ns over %d registers, port registers %.3f to %.3f, top registers %.3f to %.3f" \
  $corner $mean [llength $block_latencies] [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies] \
  [tcl::mathfunc::min {*}$top_latencies] [tcl::mathfunc::max {*}$top_latencies]]
set summary [format "offset %+.3f ns at %s, skew %+.3f ns from %s, %d registers, %d pairs, limit %.3f ns" \
  $worst_offset $worst_register $worst_skew $worst_pair [dict size $registers] [llength $pairs] $limit]
if {abs($worst_offset) > $limit || abs($worst_skew) > $limit} {
  fail port_skew $summary
}
puts "PASS port_skew/$check: $summary"
