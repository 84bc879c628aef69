source [file join [file dirname [info script]] flat_read.tcl]

# Loads and drivers of the pins, as the constraints set them. Power is read on the wires as they are,
# so neither propagated clocks nor on-chip variation are set.
source [file join [file dirname [info script]] flat_sdc.tcl]

# Only the nets of the ports, which meet their pads and bond pads where the pins touch, may lack parasitics.
source [file join [file dirname [info script]] annotation.tcl]
if {[catch {unannotated_drivers} drivers]} {
  fail parasitics $drivers
}
set unexpected {}
foreach name [lindex $drivers 0] {
  if {[string first / $name] >= 0 && ![regexp {^u_pads\\?/pad_\w+/pad$} $name]} {
    lappend unexpected $name
  }
}
if {[llength $unexpected]} {
  fail parasitics "[llength $unexpected] drivers without parasitics: [lrange $unexpected 0 4]"
}

# Each level's activity comes from its own bench run and names its pins from that level down, so the
# block's names get the instance path in front.
proc read_activity {path prefix} {
  global activity
  if {![file readable $path]} {
    fail inputs "missing $path"
  }
  set count 0
  set source [open $path]
  while {[gets $source line] >= 0} {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
      set activity($prefix[string map {\\ {}} $name]) [list $rate $duty]
      incr count
    }
  }
  close $source
  if {$count == 0} {
    fail activity "no activity in $path"
  }
  return $count
}

array set activity {}
set read [read_activity $::env(FLAT_TOP_RUN)/activity/activity.tcl ""]
foreach entry $::env(FLAT_BLOCK_RUNS) {
  lassign [split $entry =] instance run
  incr read [read_activity $run/activity/activity.tcl "[string map {/ .} $instance]."]
}

# the files count transitions per second, the timer per ns
set annotated 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  if {![$pin is_leaf] || [$pin is_pwr_gnd] || [[$pin instance] liberty_cell] eq "NULL"
      || [get_property $pin direction] eq "internal"} {
    continue
  }
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -pins [get_full_name $pin] -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
  } elseif {[get_nets -quiet -of_objects $pin] ne ""} {
    lappend unannotated [get_full_name $pin]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists activity($name)]} {
    lassign $activity($name) rate duty
    set_power_activity -input_ports [get_full_name $port] -density [expr {$rate * 1e-9}] -duty $duty
  }
}
if {[llength $unannotated] > 0} {
  fail activity "[llength $unannotated] connected pins without activity: [lrange $unannotated 0 4]"
}

# power by group, without the pads, which the drop analysis leaves out
set groups {core 0.0 block 0.0 sram 0.0 pads 0.0 leakage 0.0}
set block_prefix {}
foreach entry $::env(FLAT_BLOCK_RUNS) {
  lappend block_prefix "[lindex [split $entry =] 0]/"
}
set table [open $::env(FLAT_REPORTS)/instances_$corner.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $internal $switching $leakage $total] \t]
  if {[string match sg13g2_IOPad* $cell]} {
    dict set groups pads [expr {[dict get $groups pads] + $total}]
    continue
  }
  dict set groups core [expr {[dict get $groups core] + $total}]
  dict set groups leakage [expr {[dict get $groups leakage] + $leakage}]
  set name [string map {\\ {}} [get_full_name $inst]]
  foreach prefix $block_prefix {
    if {[string first $prefix $name] == 0} {
      dict set groups block [expr {[dict get $groups block] + $total}]
    }
  }
  if {[string match RM_IHPSG13_* $cell]} {
    dict set groups sram [expr {[dict get $groups sram] + $total}]
  }
}
close $table
if {[dict get $groups core] <= 0.0} {
  fail power "no core power"
}
puts [format "POWER %s core %.6e block %.6e sram %.6e pads %.6e leakage %.6e pins %d" $check \
  [dict get $groups core] [dict get $groups block] [dict get $groups sram] [dict get $groups pads] \
  [dict get $groups leakage] $annotated]
puts [format "PASS corner_power/%s: %.3f mW in the core (%.3f mW in %s, %.3f mW in SRAMs, %.4f mW leakage), %.3f mW in the pads, %d pins annotated" \
  $check [expr {1e3 * [dict get $groups core]}] [expr {1e3 * [dict get $groups block]}] \
  [join $block_prefix ", "] [expr {1e3 * [dict get $groups sram]}] [expr {1e3 * [dict get $groups leakage]}] \
  [expr {1e3 * [dict get $groups pads]}] $annotated]
