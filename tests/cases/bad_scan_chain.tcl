# a copy of the placed top with faults that the scan checks must find
source $::env(FLOW_DIR)/scan_common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# the registers of a chain in order, from its start through buffers and inverters
proc chain_registers {net count} {
  set registers {}
  while {[llength $registers] < $count} {
    set next ""
    set nets [list $net]
    while {[llength $nets] && $next eq ""} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          continue
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)_} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
        }
      }
    }
    if {$next eq ""} {
      error "chain ends after [llength $registers] registers"
    }
    lappend registers $next
    set net [[$next findITerm Q] getNet]
  }
  return $registers
}

# the flow closes the sample pads' nets to repair, so they are opened for the fault
proc connect_scan {inst net} {
  set pin [$inst findITerm SCD]
  [$pin getNet] setDoNotTouch 0
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $net
}

# chain 0: its first falling-edge register moved behind the first rising one
set start [pad_core_net $block {lhcp_data[0]}]
set registers [chain_registers $start 20]
set first_rising [lsearch [lmap inst $registers {clock_edge $inst}] rising]
set head [lindex $registers 0]
set rising [lindex $registers $first_rising]
set after [lindex $registers [expr {$first_rising + 1}]]
connect_scan [lindex $registers 1] $start
connect_scan $rising [[[lindex $registers [expr {$first_rising - 1}]] findITerm Q] getNet]
connect_scan $head [[$rising findITerm Q] getNet]
connect_scan $after [[$head findITerm Q] getNet]
puts "chain 0: [path_name [$head getName]] moved behind [path_name [$rising getName]]"

# chain 1: a register in the middle takes its own output, as before stitching
set broken [lindex [chain_registers [pad_core_net $block {rhcp_data[0]}] 1000] end]
connect_scan $broken [[$broken findITerm Q] getNet]
puts "chain 1: [path_name [$broken getName]] loops on itself"

write_db $::env(BAD_DB)
