# The status outputs and out_clk must leave within one core period of the core_clk pin, and the
# output pad alone takes about 4.5 ns into the board load. Placement puts their registers beside
# the logic that feeds them, up to 900 um from the pad, so before the tree is built each register
# and the buffers between it and its pad are moved to the pad, and its other loads get a buffer
# of their own beside it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset 10000
set moved 0
set ::pad_registers {}

foreach port {out_lock[0] out_lock[1] out_lock[2] out_irq out_clk} {
  set pad ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPadOut* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "no output pad drives $port"
  }

  # the core side pin of the pad, brought inside the core
  set pin [[$pad findITerm c2p] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]

  # buffers and inverters back to the register
  set chain {}
  set net [[$pad findITerm c2p] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "$port has no register behind its pad"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      error "$port meets $master [$inst getName] before its register"
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }

  # loads of the register away from the pad get their own buffer
  set first [expr {[llength $chain] ? [lindex $chain end] : $pad}]
  set others {}
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $first} {
      lappend others [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set load $iterm
    }
  }
  if {[llength $others]} {
    set name [regsub -all {[^A-Za-z0-9]+} $port _]
    insert_buffer -net [$net getName] -load_pins $others -buffer_cell sg13g2_buf_2 \
      -buffer_name ${name}_logic_buffer -net_name ${name}_logic
    lappend chain [[[$load getNet] getFirstOutput] getInst]
  }

  foreach cell [concat [list $inst] $chain] {
    $cell setLocation $x $y
    incr moved
  }
  lappend ::pad_registers $inst
  puts "$port: register [$inst getName] and [llength $chain] cells moved beside pad [$pad getName]"
}

detailed_placement
check_placement -verbose
puts "moved $moved cells to the output pads"
