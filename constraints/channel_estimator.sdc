# Timing constraints of channel_estimator

# Sign-off names the mode. The flow reads this file with no mode and gets the functional
# clock with scan_en left free, so that hold repair also covers the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk_core
set period 13.227
if {$mode eq "shift"} {
  set period 40.0
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Scan enable
# Case analysis: scan_en is held low in the functional mode and high in scan shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Neighbour drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports clk_core]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $data_inputs
set_load 0.010 [all_outputs]

# OCV derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take a wider derate at every corner.
set sram_masters [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late 1.10 -cell_delay $sram_masters

# Slew limit
# The SRAM address and mask pins have a Liberty limit of 0.04 ns, which no cell meets.
# OpenSTA takes no limit on a pin, so this one is set on the design and binds those pins.
set_max_transition 0.75 [current_design]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan shift: every port has 40% of the shift period
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 16.0 $data_inputs
  set_input_delay {*}$outside -min 0.0 $data_inputs
  set_output_delay {*}$outside -max 16.0 [all_outputs]
  set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
  # Samples in
  set_input_delay {*}$outside -max 5.3 [get_ports sample_in_*]
  set_input_delay {*}$outside -min 0.0 [get_ports sample_in_*]

  # Body out
  set_output_delay {*}$outside -max 5.3 [get_ports body_out_*]
  set_output_delay {*}$outside -min 0.0 [get_ports body_out_*]

  # Pilots and configuration in
  set_input_delay {*}$outside -max 6.0 [get_ports {pilot_in_valid pilot_in_tag pilot_in_last pilot_in_data*}]
  set_input_delay {*}$outside -min 0.0 [get_ports {pilot_in_valid pilot_in_tag pilot_in_last pilot_in_data*}]
  set_output_delay {*}$outside -max 6.0 [get_ports pilot_in_ready]
  set_output_delay {*}$outside -min 0.0 [get_ports pilot_in_ready]

  # Response and status out
  set_output_delay {*}$outside -max 6.6 [get_ports {response_out_valid response_out_tag response_out_last response_out_data*}]
  set_output_delay {*}$outside -min 0.0 [get_ports {response_out_valid response_out_tag response_out_last response_out_data*}]
  set_input_delay {*}$outside -max 6.6 [get_ports response_out_ready]
  set_input_delay {*}$outside -min 0.0 [get_ports response_out_ready]

  # Reset
  set_input_delay {*}$outside -max 7.3 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

  # Scan ports
  set_input_delay {*}$outside -max 5.3 [get_ports {scan_en scan_in*}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$outside -max 5.3 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}
