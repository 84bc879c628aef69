# Drivers that the timer reports without parasitics, and with them in part, as two lists. An output
# with no net, such as a spare gate's, has no wire to extract and is left out.
proc unannotated_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated drivers\.\s*(.*)Found \d+ partially unannotated drivers\.\s*(.*)$} $annotation \
          -> missing partly]} {
    return -code error "no annotation count in the timer's report"
  }
  set lists {}
  foreach names [list $missing $partly] {
    lappend lists [lmap name [regexp -all -inline {\S+} $names] {
      set pin [get_pins -quiet $name]
      # the router's timer names a missing net NULL, the open timer gives nothing
      expr {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL} ? [continue] : $name}
    }]
  }
  return $lists
}
