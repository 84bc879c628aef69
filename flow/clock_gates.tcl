# Each clock gate is moved to the middle of the registers that it clocks, so that its branch of the
# tree starts where they are. Placement sees a gate mainly through its enable, and once left a gate
# of thousands of registers 400 um from them, which made the whole core_clk tree 0.5 ns later.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [[$sink getMaster] getType] eq "CORE"} {
      set box [$sink getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  incr moved
}
puts "$moved clock gates moved to the middle of their registers"
