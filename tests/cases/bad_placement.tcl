# a copy of the placed trellis with faults that the placement checks must find
read_db $::env(CHECK_DB)
read_lef -library $::env(SRAM_LEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

# an SRAM turned by 90 degrees, half outside the core
set sram [odb::dbInst_create $block [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist] fault_sram]
$sram setOrient R90
$sram setLocation [expr {[$core xMax] - 100000}] [$core yMin]
$sram setPlacementStatus FIRM

# a cell whose ground pin is left open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
        $iterm disconnect
      }
    }
    break
  }
}

write_db $::env(BAD_DB)

# constraints without output delays, and a stage log with a name that matched nothing
set source [open $::env(RESULTS_DIR)/3_place.sdc]
set sink [open $::env(BAD_SDC) w]
foreach line [split [read $source] \n] {
  if {![string match set_output_delay* $line]} {
    puts $sink $line
  }
}
close $source
close $sink
file mkdir $::env(BAD_LOGS)
foreach log [glob -directory $::env(LOG_DIR) {[1-3]_*.log}] {
  file copy -force $log $::env(BAD_LOGS)
}
set log [open $::env(BAD_LOGS)/1_synth.log a]
puts $log {[WARNING STA-0366] port 'planted_port' not found.}
close $log
