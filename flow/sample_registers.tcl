# Each sample pad's rising-edge register is moved beside the pad, and each sample clock's test
# multiplexer beside its clock pad, so that the window at the pins is set by the sample clock's
# insertion delay. The falling-edge registers go beside the multiplexer instead. Their clock is
# the pad's falling edge, which comes about 0.8 ns later than a rising one at the slow corner, and
# the data's way from their pads takes up part of that lag.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset 10000
set moved 0
set ::sample_nets {}

proc pad_of_port {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no input pad reads $port"
}

# the core side pin of a pad, brought inside the core
proc beside_pad {pad core inset} {
  set pin [[$pad findITerm p2c] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

foreach polarization {lhcp rhcp} {
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match "${polarization}_data\\\[*" [$bterm getName]]} continue
    $bterm getName
  }]]
  if {[llength $ports] != 10} {
    error "$polarization has [llength $ports] data ports"
  }

  # data registers
  set falling {}
  foreach port $ports {
    set pad [pad_of_port $block $port]
    set registers {}
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $pad} continue
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_sdfrbp* $master]} {
        error "$port reaches $master [$inst getName] before its registers"
      }
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
    if {[llength $registers] != 2} {
      error "$port has [llength $registers] sample registers"
    }
    lappend ::sample_nets [[$pad findITerm p2c] getNet]
    lassign [beside_pad $pad $core $inset] x y
    foreach register $registers {
      if {[string match {*$_DFF_N*} [$register getName]]} {
        lappend falling $register
      } else {
        $register setLocation $x $y
        incr moved
      }
    }
  }

  # clock multiplexer and falling-edge registers
  set pad [pad_of_port $block ${polarization}_clk]
  set mux [$block findInst u_core/u_clocks/u_${polarization}_clk_mux/u_cell]
  if {$mux eq "NULL"} {
    error "no clock multiplexer for ${polarization}_clk"
  }
  lassign [beside_pad $pad $core $inset] x y
  $mux setLocation $x $y
  incr moved

  # The falling-edge registers stand 40 um into the core and 5 um apart along the pad row, so that
  # the Metal1 rails between the core ring and the first stripes do not feed them all.
  set upright [expr {$polarization eq "lhcp"}]
  lassign [beside_pad $pad $core [expr {4 * $inset}]] x y
  set step [expr {$inset / 2}]
  set offset [expr {-$step * ([llength $falling] - 1) / 2}]
  foreach register $falling {
    if {$upright} {
      $register setLocation $x [expr {$y + $offset}]
    } else {
      $register setLocation [expr {$x + $offset}] $y
    }
    incr offset $step
    incr moved
  }
}
puts "moved $moved sample registers and clock multiplexers beside their pads"
