# reads the hand-off views of one level in the timer, at one corner and mode, and reports each view
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_FOLDER)
set corner $::env(HANDOFF_CORNER)

proc report_view {view verdict detail} {
  puts "VIEW $view $verdict $detail"
  flush stdout
}

# Runs SCRIPT with the timer's messages captured, and reports VIEW as failed on an error or on any
# warning but those in JUDGED, which the caller checks itself. Returns 1 when the view was read cleanly.
proc read_view {view script {judged {}}} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    if {![regexp -line {^\[ERROR [^\n]*} $log message]} {
      set message [lindex [split $message \n] 0]
    }
    report_view $view FAIL "stopped: $message"
    return 0
  }
  set warnings {}
  foreach line [split $log \n] {
    if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> kind id] && $id ni $judged} {
      lappend warnings $line
    }
  }
  if {[llength $warnings] == 0} {
    return 1
  }

  # parasitics of instances that the netlist lacks
  set found [regexp -all -inline {has no (?:pin|node) ([^:\s]+):} $log]
  set absent [lsort -unique [lmap {match instance} $found {set instance}]]
  set detail "[llength $warnings] warnings, first: [lindex $warnings 0]"
  if {[llength $absent]} {
    append detail " ([llength $absent] instances named in the parasitics are not in the netlist)"
  }
  report_view $view FAIL $detail
  return 0
}

source [file join [file dirname [info script]] annotation.tcl]

# kit views, which are not judged here
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

if {$::env(HANDOFF_PART) eq "abstract"} {
  # abstract of the level, placed once in a wrapper as the next level up would use it
  set lef $folder/$level/$level.lef
  set lib $folder/$level/${level}_$corner.lib
  if {![read_view $level/lef [list read_lef $lef]]} {
    exit 1
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    report_view $level/lef FAIL "no macro $level in $lef"
    exit 1
  }
  set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set pins {}
  foreach term [$master getMTerms] {
    lappend pins "[$term getName]:[string tolower [$term getIoType]]:[string tolower [$term getSigType]]"
  }
  puts "LEFMACRO $level [$master getType] [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]"
  puts "LEFPINS $level [join [lsort $pins]]"
  report_view $level/lef PASS "macro $level read at $corner"

  # the timer's messages about outputs without arcs, if it gives any, are judged pin by pin below
  if {![read_view $level/lib_$corner [list read_liberty $lib] $::env(HANDOFF_ARC_MESSAGES)]} {
    exit 1
  }
  set cells [get_lib_cells -quiet ${level}_$corner/$level]
  if {[llength $cells] != 1} {
    report_view $level/lib_$corner FAIL "no cell $level in library ${level}_$corner"
    exit 1
  }
  set pins {}
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    lappend pins "[get_name $pin]:[get_property $pin direction]"
  }
  puts "LIBPINS $level $corner [join [lsort $pins]]"

  if {![read_view $level/lib_$corner {read_verilog $::env(HANDOFF_WRAPPER); link_design handoff_wrapper}]} {
    exit 1
  }
  set view [get_cells u_view]
  if {[$view liberty_cell] eq "NULL"} {
    report_view $level/lib_$corner FAIL "u_view has no timing model after the link"
    exit 1
  }

  # The views are written in func, where test_mode holds the scan outputs low, so those have no arc.
  set no_arc {}
  foreach pin [get_pins -of_objects $view -filter "direction == output"] {
    set name [get_name [$pin port]]
    if {[catch {get_timing_edges -to $pin} edges]} {
      report_view $level/lib_$corner FAIL "the timer lists no arcs to $name: [lindex [split $edges \n] 0]"
      exit 1
    }
    if {[llength $edges] == 0 && ![string match scan_out* $name]} {
      lappend no_arc $name
    }
  }
  if {[llength $no_arc]} {
    report_view $level/lib_$corner FAIL "[llength $no_arc] outputs without a timing arc: [lsort $no_arc]"
    exit 1
  }
  report_view $level/lib_$corner PASS "library ${level}_$corner, cell $level linked in a wrapper"
  exit 0
}

# blocks, from their own hand-off views
foreach block $::env(HANDOFF_BLOCKS) {
  read_view $block/lef [list read_lef $folder/$block/$block.lef]
  read_view $block/lib_$corner [list read_liberty $folder/$block/${block}_$corner.lib]
}

# netlist
if {![read_view $level/netlist {read_verilog $folder/$level/$level.v; link_design $level}]} {
  exit 1
}
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf]} {
    continue
  }
  incr leaves
  if {[$inst liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $inst]
  }
}
set unmastered 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq "NULL"} {
    incr unmastered
  }
}
if {[llength $unlinked] || $unmastered} {
  report_view $level/netlist FAIL "$corner: [llength $unlinked] instances without a timing model ([lrange $unlinked 0 4]), $unmastered without a LEF master"
} else {
  report_view $level/netlist PASS "$corner: $leaves instances linked"
}
set ports {}
foreach port [get_ports *] {
  lappend ports "[get_name $port]:[get_property $port direction]"
}
puts "PORTS $level [join [lsort $ports]]"

# parasitics
if {[read_view $level/spef [list read_spef $folder/$level/$level.spef]]} {
  if {[catch {unannotated_drivers} drivers]} {
    report_view $level/spef FAIL $drivers
  } elseif {[llength [lindex $drivers 0]] || [llength [lindex $drivers 1]]} {
    lassign [lmap names $drivers {llength $names}] none partial
    report_view $level/spef FAIL "$none drivers without parasitics, $partial with them in part"
  } else {
    report_view $level/spef PASS "every driver of [llength [get_nets *]] nets annotated"
  }
}

# constraints in one mode, as sign-off sources them
set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[read_view $level/sdc [list source $folder/$level/$sdc]]} {
  report_view $level/sdc PASS "$sdc in $mode: [llength [all_clocks]] clocks"
}
