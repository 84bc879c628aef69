proc is_scan_register {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc path_name {name} {
  return [string map {\\/ / \\[ [ \\] ]} $name]
}

proc rect_center {rect} {
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

proc inst_center {inst} {
  return [rect_center [$inst getBBox]]
}

proc midpoint {a b} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the edge that clocks a register in test mode, found by walking its clock back to a pad or port
# through inverters, buffers, clock gates and the test input of each clock mux
proc clock_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[info exists ::clock_edge_of($key)]} {
    return $::clock_edge_of($key)
  }
  set inverted 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      set net [[$cell findITerm A1] getNet]
    } else {
      break
    }
  }
  set ::clock_edge_of($key) [expr {$inverted ? "falling" : "rising"}]
  return $::clock_edge_of($key)
}

# a chain must not leave a register that is the first stage of a synchronizer, or any stage of a
# reset synchronizer, because the crossing check then sees a second load on it
proc chain_end_allowed {inst} {
  set path [path_name [$inst getName]]
  return [expr {![string match */stage1* $path] && ![string match */u_sync/stage* $path]}]
}

proc pad_of_port {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

proc pad_core_net {block port} {
  return [[[pad_of_port $block $port] findITerm p2c] getNet]
}

proc find_inst_by_master {master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      return $inst
    }
  }
  error "no $master instance"
}

proc read_segments {file} {
  set segments {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      dict set segments $index $length
    }
  }
  close $channel
  if {[dict size $segments] != 2} {
    error "$file gives [dict size $segments] chain segments, not 2"
  }
  return $segments
}
