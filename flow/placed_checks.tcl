# holds a placed level to the flow's rules; every miss prints FAIL and the run exits 1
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

source $::env(SCRIPTS_DIR)/load.tcl
set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set logs $::env(LOG_DIR)
if {[info exists ::env(CHECK_LOGS)]} {
  set logs $::env(CHECK_LOGS)
}
set constraints $::env(RESULTS_DIR)/3_place.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set constraints $::env(CHECK_SDC)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# constraints that match nothing, as the stages read them
set stages {}
set unmatched {}
foreach log [lsort [glob -nocomplain -directory $logs {[1-3]_*.log}]] {
  if {[string match 3_9_* [file tail $log]]} {
    continue
  }
  lappend stages [file rootname [file tail $log]]
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {STA-[0-9]+\].*(not found|does nothing|no library cell)} $line]} {
      lappend unmatched "[file tail $log]: $line"
    }
  }
  close $file
}
verdict [expr {"1_synth" in $stages && "3_5_place_dp" in $stages}] stage_logs "[llength $stages] logs read"
verdict [expr {[llength $unmatched] == 0}] constraint_names "[llength $unmatched] unmatched: [lrange $unmatched 0 3]"

# unconstrained endpoints
set setup_report $::env(REPORTS_DIR)/3_9_check_setup.rpt
check_setup -verbose > $setup_report
set file [open $setup_report]
set findings [string trim [read $file]]
close $file
verdict [expr {$findings eq ""}] constrained "[llength [split $findings \n]] lines from check_setup: [string range $findings 0 200]"

# macros
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "[$inst getName] [$inst getPlacementStatus]"
  } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "[$inst getName] [$inst getOrient]"
  } elseif {![$core contains $rect]} {
    lappend illegal "[$inst getName] outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] < [$second getId] && [[[$first getBBox] getBox] overlaps [[$second getBBox] getBox]]} {
      set overlap [[[$first getBBox] getBox] intersect [[$second getBBox] getBox]]
      if {[$overlap area] > 0} {
        lappend illegal "[$first getName] overlaps [$second getName]"
      }
    }
  }
}
verdict [expr {[llength $illegal] == 0}] macros "[llength $macros] macros, [llength $illegal] illegal: [lrange $illegal 0 3]"

# standard cell legality
set legal [expr {![catch {check_placement -verbose} message]}]
verdict $legal placement [expr {$legal ? "legal" : $message}]

# supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] supply_pins "[llength $floating] unconnected: [lrange $floating 0 3]"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set joined [expr {![catch {check_power_grid -net [$net getName]} message]}]
  verdict $joined grid_[$net getName] [expr {$joined ? "every shape connected" : $message}]
}

puts "$::env(DESIGN_NAME): placement checks, $failures failed"
if {$failures} {
  exit 1
}
