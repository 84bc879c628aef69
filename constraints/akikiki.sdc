set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Synthesis turns register enables into clock gates only where every clock starts at a port and no
# reset path carries an exception. It therefore reads this file without the clocks on inner pins
# (spi_frame, bit_clk, out_clk) and without the reset's bound, which it would time as ordinary paths.
# Layout and sign-off read all of it.
set synthesis [expr {[info exists ::env(SYNTHESIS)] && $::env(SYNTHESIS)}]

# test controls
# test_mode is tied off by the mode under analysis, and scan_en in func and shift. In capture the
# tester drives scan_en like any other input, so it is timed there to every scan multiplexer and
# clock gate that it reaches.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
}

# core_clk
if {$mode eq "func"} {
  set core_period 8.51
} else {
  set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

if {$mode eq "func"} {
  # sample clocks
  create_clock -name lhcp_clk -period 25.0 [get_ports lhcp_clk]
  create_clock -name rhcp_clk -period 25.0 [get_ports rhcp_clk]

  # spi_sclk
  create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

  if {!$synthesis} {
    # spi_frame
    # The drop flag of the SPI slave is clocked by the falling edge of spi_csn through the frame clock mux,
    # so a clock of its own sits on the mux input that the inverted spi_csn drives. It rises where spi_csn
    # falls, and its shortest whole period is a 48-bit frame at 25 MHz followed by the 50 ns gap.
    create_clock -name spi_frame -period 1970.0 -waveform {0.0 1920.0} \
      [get_pins u_core/u_spi/u_frame_clk_mux/u_cell/A0]

    # bit_clk and out_clk
    # the shortest bit clock period is high for 3 core cycles and low for 2
    create_generated_clock -name bit_clk -source [get_ports core_clk] -edges {1 7 11} \
      [get_pins u_core/u_bitout/u_bit_clk_buf/u_cell/X]
    create_generated_clock -name out_clk -source [get_pins u_core/u_bitout/u_bit_clk_buf/u_cell/X] \
      -master_clock bit_clk -divide_by 1 [get_ports out_clk]
  }
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board load and drivers
# every input is driven from the board by an output like the chip's own 16 mA pads
set_load 10.0 [all_outputs]
# the chip's timing views leave the driver to their user
if {![info exists ::env(TIMING_VIEWS)] || !$::env(TIMING_VIEWS)} {
  set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
}

if {$mode eq "func"} {
  # sample interface
  # each sample is launched on either edge of its clock, so both edges carry a delay
  set_input_delay -clock lhcp_clk -max 8.5 [get_ports {lhcp_data[*]}]
  set_input_delay -clock lhcp_clk -min 4.0 [get_ports {lhcp_data[*]}]
  set_input_delay -clock lhcp_clk -clock_fall -add_delay -max 8.5 [get_ports {lhcp_data[*]}]
  set_input_delay -clock lhcp_clk -clock_fall -add_delay -min 4.0 [get_ports {lhcp_data[*]}]
  set_input_delay -clock rhcp_clk -max 8.5 [get_ports {rhcp_data[*]}]
  set_input_delay -clock rhcp_clk -min 4.0 [get_ports {rhcp_data[*]}]
  set_input_delay -clock rhcp_clk -clock_fall -add_delay -max 8.5 [get_ports {rhcp_data[*]}]
  set_input_delay -clock rhcp_clk -clock_fall -add_delay -min 4.0 [get_ports {rhcp_data[*]}]

  # spi interface
  set spi_inputs [get_ports {spi_csn spi_mosi}]
  # the host drives on the falling edge, and spi_miso leaves a falling-edge register
  set_input_delay -clock spi_sclk -clock_fall -max 10.0 $spi_inputs
  set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
  set_output_delay -clock spi_sclk -clock_fall -max 25.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports spi_miso]

  # data output
  if {!$synthesis} {
    set_output_delay -clock out_clk -max 10.0 [get_ports out_data]
    set_output_delay -clock out_clk -min -10.0 [get_ports out_data]
    # out_data is loaded only in the core cycle in which bit_clk falls, so setup counts from
    # that edge, 2 core cycles before the rising edge, and hold from the next falling edge
    set_multicycle_path -setup -start 2 -to [get_ports out_data]
    set_multicycle_path -hold -start 4 -to [get_ports out_data]
  }

  # status outputs
  # out_clk carries a generated clock, and is held like the status outputs to leave within one core
  # period of the core clock pin, so that its own pin is an endpoint too
  set status_outputs [get_ports {out_lock[*] out_irq out_clk}]
  set_output_delay -clock core_clk -max 0.0 $status_outputs
  set_output_delay -clock core_clk -min 0.0 $status_outputs

  # chip reset
  # rst_n is asynchronous and reaches only the core reset synchronizer and the SPI registers that it
  # resets alone, so its paths are bounded to one core period and have no hold check. The zero input
  # delay only gives the paths a start, and the bound replaces its check.
  set_input_delay -clock core_clk 0.0 [get_ports rst_n]
  if {!$synthesis} {
    set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
  }
  # synthesis keeps the hold multiplexer of every register whose reset an untimed input reaches,
  # and test_mode reaches them all through the reset bypass
  if {$synthesis} {
    set_input_delay -clock core_clk 0.0 [get_ports test_mode]
  }

  # sample FIFOs
  # Gray pointers and held FIFO words pass through synchronizers, so each crossing is bounded to one
  # core period and has no hold check
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks lhcp_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lhcp_clk] -to [get_clocks core_clk]
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lhcp_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lhcp_clk]
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks rhcp_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks rhcp_clk] -to [get_clocks core_clk]
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rhcp_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rhcp_clk]

  # clock-loss monitors
  # Each pad clock is sampled as data by a synchronizer on core_clk. Its edges are asynchronous to the
  # core, so the path from the pad to the first stage is bounded to one core period with no hold check.
  foreach {clock monitor} {lhcp_clk u_lhcp_clock_sync rhcp_clk u_rhcp_clock_sync} {
    set first_stage [get_pins u_core/u_clocks/$monitor/stage1*/D]
    set_max_delay 8.51 -ignore_clock_latency -from [get_ports $clock] -to $first_stage
    set_false_path -hold -from [get_ports $clock] -to $first_stage
  }

  # spi handshake
  # the request toggle and the response pass through synchronizers beside held data, so each
  # crossing is bounded to one core period and has no hold check
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
  set_max_delay 8.51 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

  # spi frame start
  # The drop flag rises as spi_csn falls and releases the reset of the shift logic. The host drives
  # spi_csn within 10 ns of a falling spi_sclk edge, so the first rising edge comes at least 10 ns after
  # it. The release is bounded to 8 ns from the flag's clock pin, which leaves 2 ns for the pad and the
  # frame clock mux, and has no removal check.
  if {!$synthesis} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks spi_frame] -to [get_clocks spi_sclk]
    set_false_path -hold -from [get_clocks spi_frame] -to [get_clocks spi_sclk]
  }

  # drop flag scan data
  # The scan chain into and out of the drop flag carries data only in shift, where the flag runs on
  # core_clk. In func these paths are bounded to one core period like the other crossings and have no
  # hold check. They are named by the flag's pins, because its neighbours in the chain, and so their
  # clocks, follow placement. Before the scan swap the flag has no scan pin and no such path.
  if {[llength [get_pins -quiet u_core/u_spi/frame_open*/SCD]]} {
    set_max_delay 8.51 -ignore_clock_latency -to [get_pins u_core/u_spi/frame_open*/SCD]
    set_false_path -hold -to [get_pins u_core/u_spi/frame_open*/SCD]
    set_max_delay 8.51 -ignore_clock_latency -from [get_pins u_core/u_spi/frame_open*/CLK] -to [get_pins */SCD]
    set_false_path -hold -from [get_pins u_core/u_spi/frame_open*/CLK] -to [get_pins */SCD]
  }
} else {
  # tester interface
  # the tester drives every input 8 to 12 ns after the test clock's rising edge at the pins, and
  # strobes the outputs in the last quarter of its cycle
  set tester_inputs [get_ports {lhcp_* rhcp_* spi_sclk spi_csn spi_mosi rst_n scan_en test_mode}]
  set_input_delay -clock core_clk -max [expr {0.30 * $core_period}] $tester_inputs
  set_input_delay -clock core_clk -min [expr {0.20 * $core_period}] $tester_inputs
  set tester_share [expr {0.25 * $core_period}]
  set_output_delay -clock core_clk -max $tester_share [all_outputs]
  set_output_delay -clock core_clk -min 0.0 [all_outputs]
}
