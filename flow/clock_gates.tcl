# Each clock gate with registers of its own is moved to the middle of the registers that it clocks,
# so that its branch of the tree starts where they are. Placement sees the gate only through its
# enable, since the net to thousands of registers weighs almost nothing, and left the RHCP gate up to
# 400 um from the RHCP registers, which made the whole core_clk tree 0.5 ns later.
set block [ord::get_db_block]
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
  if {[llength $xs] < 64} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  puts "clock gate [$inst getName] moved to the middle of its [llength $xs] registers,\
    [format %.0f [ord::dbu_to_microns $x]] [format %.0f [ord::dbu_to_microns $y]] um"
}
