# the routed levels with their parasitics, or the top before routing
if {[info exists ::env(FLAT_DB)]} {
  source [file join [file dirname [info script]] placed_load.tcl]
} else {
  source [file join [file dirname [info script]] flat_load.tcl]
}

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# rows of each mode: interface, pins, kind, path filter, setup and hold expected (path or none)
# Kinds: in and out are timed against a clock at the pins, forwarded against the clock that the chip
# sends, bound against a maximum delay, and constant pins are held by case analysis.
if {$mode eq "func"} {
  set rows {
    {lhcp "lhcp_data[9:0], rising edge" in {-from [get_ports lhcp_data*] -rise_to [get_clocks lhcp_clk]} path path}
    {lhcp "lhcp_data[9:0], falling edge" in {-from [get_ports lhcp_data*] -fall_to [get_clocks lhcp_clk]} path path}
    {rhcp "rhcp_data[9:0], rising edge" in {-from [get_ports rhcp_data*] -rise_to [get_clocks rhcp_clk]} path path}
    {rhcp "rhcp_data[9:0], falling edge" in {-from [get_ports rhcp_data*] -fall_to [get_clocks rhcp_clk]} path path}
    {spi spi_mosi in {-from [get_ports spi_mosi]} path path}
    {spi spi_csn in {-from [get_ports spi_csn]} path path}
    {spi spi_miso out {-to [get_ports spi_miso]} path path}
    {output out_data forwarded {-to [get_ports out_data]} path path}
    {output out_clk out {-to [get_ports out_clk]} path path}
    {status "out_lock[0]" out {-to [get_ports {out_lock[0]}]} path path}
    {status "out_lock[1]" out {-to [get_ports {out_lock[1]}]} path path}
    {status "out_lock[2]" out {-to [get_ports {out_lock[2]}]} path path}
    {status out_irq out {-to [get_ports out_irq]} path path}
    {reset rst_n bound {-from [get_ports rst_n]} path none}
    {test "scan_out[1:0]" out {-to [get_ports scan_out*]} none none}
    {test scan_en constant {-from [get_ports scan_en]} none none}
    {test test_mode constant {-from [get_ports test_mode]} none none}
  }
} else {
  set rows {
    {test "lhcp_data[0] (scan input 0)" in {-from [get_ports {lhcp_data[0]}]} path path}
    {test "rhcp_data[0] (scan input 1)" in {-from [get_ports {rhcp_data[0]}]} path path}
    {test "scan_out[0]" out {-to [get_ports {scan_out[0]}]} path path}
    {test "scan_out[1]" out {-to [get_ports {scan_out[1]}]} path path}
    {test "lhcp_data[9:1], lhcp_clk" in {-from [get_ports {lhcp_data[9] lhcp_data[8] lhcp_data[7] lhcp_data[6] lhcp_data[5]
      lhcp_data[4] lhcp_data[3] lhcp_data[2] lhcp_data[1] lhcp_clk}]} path path}
    {test "rhcp_data[9:1], rhcp_clk" in {-from [get_ports {rhcp_data[9] rhcp_data[8] rhcp_data[7] rhcp_data[6] rhcp_data[5]
      rhcp_data[4] rhcp_data[3] rhcp_data[2] rhcp_data[1] rhcp_clk}]} path path}
    {test "spi_sclk, spi_csn, spi_mosi" in {-from [get_ports {spi_sclk spi_csn spi_mosi}]} path path}
    {test rst_n in {-from [get_ports rst_n]} path path}
    {test "out_data, out_clk, out_lock[2:0], out_irq, spi_miso" out {-to [get_ports {out_data out_clk out_lock* out_irq spi_miso}]} path path}
    {test test_mode constant {-from [get_ports test_mode]} none none}
  }
  # scan_en is a tester input in capture and held high in shift
  if {$mode eq "capture"} {
    lappend rows {test scan_en in {-from [get_ports scan_en]} path path}
  } else {
    lappend rows {test scan_en constant {-from [get_ports scan_en]} none none}
  }
}

# the timer's path report sets the format that report_path_end then uses
with_output_to_variable unused {report_checks -path_delay max -format full_clock_expanded -digits 3}

proc worst_path {filter side} {
  set ends [eval find_timing_paths $filter -path_delay $side -group_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc port_pads {name} {
  set pads {}
  foreach net [get_nets -quiet -of_objects [get_ports -quiet $name]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_IOPad* [get_property $cell ref_name]]} {
        lappend pads "[get_full_name $cell] ([get_property $cell ref_name])"
      }
    }
  }
  return $pads
}

# figures of one path, read from its report, which is kept beside the table
proc read_path {row side end text} {
  set figures [dict create start - end - launch_clock - launch_edge - launch_ns - capture_clock - capture_edge - \
    capture_ns - external_ns - bound_ns - pads {} arrival_ns - slack_ns -]
  set clocks {}
  set section data
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      dict set figures start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      dict set figures end $name
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock edge]} {
      # a primed clock name is the inverted clock, so its rising edge is the falling edge of the pin
      if {[string index $clock end] eq "'"} {
        set clock [string range $clock 0 end-1]
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      lappend clocks [list $section $clock $edge $time]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]?\s*input external delay} $line -> delay]} {
      dict set figures external_ns $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> delay]} {
      # the report subtracts an output delay from the required time, so its sign is turned back
      dict set figures external_ns [format %.3f [expr {$delay == 0 ? 0.0 : -$delay}]]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+max_delay} $line -> delay]} {
      dict set figures bound_ns $delay
    } elseif {[regexp {^\s*\S+\s+(?:\S+\s+)?[v^]\s+(\S+)/\w+ \((sg13g2_IOPad\w+)\)} $line -> instance cell]} {
      if {"$instance ($cell)" ni [dict get $figures pads]} {
        dict lappend figures pads "$instance ($cell)"
      }
    } elseif {$section eq "data" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set figures arrival_ns $time
      set section required
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set figures slack_ns $slack
    }
  }
  foreach entry $clocks {
    lassign $entry section clock edge time
    set prefix [expr {$section eq "data" ? "launch" : "capture"}]
    if {[dict get $figures ${prefix}_clock] eq "-"} {
      dict set figures ${prefix}_clock $clock
      dict set figures ${prefix}_edge $edge
      dict set figures ${prefix}_ns $time
    }
  }

  # every figure that the table needs must have been read, and the slack must be the timer's own
  set needed {start end arrival_ns slack_ns}
  if {[dict get $figures bound_ns] eq "-"} {
    lappend needed launch_clock launch_ns capture_clock capture_ns external_ns
  }
  foreach key $needed {
    if {[dict get $figures $key] eq "-"} {
      fail chip_timing "$row $side: no $key in the path report"
    }
  }
  # a clock that leaves as data has its own pad lumped into the source latency
  foreach name [list [dict get $figures start] [dict get $figures end]] {
    foreach pad [port_pads $name] {
      if {$pad ni [dict get $figures pads]} {
        dict lappend figures pads $pad
      }
    }
  }
  if {[llength [dict get $figures pads]] == 0} {
    fail chip_timing "$row $side: no pad cell on the worst path"
  }
  if {abs([dict get $figures slack_ns] - [ns [$end slack]]) > 0.0015} {
    fail chip_timing "$row $side: report slack [dict get $figures slack_ns] against [ns [$end slack]]"
  }
  return $figures
}

set table [open $reports/chip_timing_$mode\_$::env(FLAT_ROLE).tsv w]
set paths [open $reports/chip_timing_$mode\_$::env(FLAT_ROLE).rpt w]
set columns {start end launch_clock launch_edge launch_ns capture_clock capture_edge capture_ns external_ns bound_ns arrival_ns slack_ns}
puts $table [join [concat {mode corner interface pins kind side status} $columns pads] \t]

proc time_row {interface row kind filter expected side} {
  global mode corner table paths columns
  set end [worst_path $filter $side]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  if {$expected eq "none"} {
    if {$end ne ""} {
      fail chip_timing "$row $check: a timed path where none is expected, slack [ns [$end slack]] ns"
    }
    puts $table [join [concat [list $mode $corner $interface $row $kind $check none] [lrepeat [llength $columns] -] -] \t]
    return
  }
  if {$end eq ""} {
    fail chip_timing "$row $check: no timed path"
  }
  with_output_to_variable text {sta::report_path_end $end}
  puts $paths "### $interface / $row / $check\n$text"
  set figures [read_path $row $check $end $text]
  set values [lmap key $columns {dict get $figures $key}]
  puts $table [join [concat [list $mode $corner $interface $row $kind $check path] $values [list [join [dict get $figures pads] {, }]]] \t]
}

foreach entry $rows {
  lassign $entry interface row kind filter setup hold
  time_row $interface $row $kind $filter $setup max
  time_row $interface $row $kind $filter $hold min
}

close $table
close $paths
puts "PASS chip_timing/$check: [llength $rows] rows read"
