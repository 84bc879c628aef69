source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
if {$mode eq "func"} {
  set period 8.51
} else {
  set period 40.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_en is held by mode: low for functional and capture cycles, high while the chains shift
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# port loads
set_load 0.025 [all_outputs]

# datapath and scan ports
set inside_share 1.5
set data_inputs [get_ports {in_* scan_in*}]
set data_outputs [get_ports {dec_* out_* scan_out*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$period - $inside_share}] $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max [expr {$period - $inside_share}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# core reset
set_input_delay {*}$outside -max 4.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.1 [get_ports rst_n]
set_input_delay {*}$outside -max [expr {$period - $inside_share}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.1 [get_ports scan_en]

# port drivers
# timing views are written without these lines, because the model would count the driver into every arc
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
