read_db $::env(RESULTS_DIR)/6_final.odb

# Bond pads have no timing view, so they leave the netlist and, to match it, the parasitics; the
# antenna diodes stay in both, since they load their nets.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER_BUMP" || [string match bondpad* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# cells without a signal pin (fillers, corners, pad fillers)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
