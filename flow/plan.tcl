# Floorplan decisions shared by the flow scripts and the floorplan check

# SRAM macros: label, master, instance pattern, orientation
# The pattern's '?' stands for either hierarchy separator.
set ::sram_plan {
  PH0 sky130_sram_1kbyte_1rw1r_8x1024_8 u_phasor_table?u_macro_0 MY
  PH1 sky130_sram_1kbyte_1rw1r_8x1024_8 u_phasor_table?u_macro_1 R0
  PH2 sky130_sram_1kbyte_1rw1r_8x1024_8 u_phasor_table?u_macro_2 R0
  DL0 sky130_sram_1kbyte_1rw1r_8x1024_8 u_delay_line?u_macro_0 R180
  DL1 sky130_sram_1kbyte_1rw1r_8x1024_8 u_delay_line?u_macro_1 MX
  DL2 sky130_sram_1kbyte_1rw1r_8x1024_8 u_delay_line?u_macro_2 MX
  PI sky130_sram_1kbyte_1rw1r_32x256_8 u_pilot_ram?u_macro R0
  PR sky130_sram_1kbyte_1rw1r_32x256_8 u_profile_ram?u_macro R0
  HW sky130_sram_2kbyte_1rw1r_32x512_8 u_header_window?u_macro R0
}

# Core outline in um, long edge west. CORE_AREA in flow/config.mk gives the same box, with
# its east edge on the 6.9 um global-routing grid so that the strip east of the SRAMs is a
# whole gcell column.
set ::core_width 1625.18
set ::core_height 2469.76

# Spacing in um
set ::row_channel 40.0
set ::east_channel {PI 60.0 PR 60.0 HW 100.0}
set ::north_channel_minimum 40.0
set ::macro_keepout 4.0

# Macro top edges sit 0.8 um above a line of the 6.9 um global-routing grid. Edges at
# 2.5 and 3.6 um above it left the top row of pins short of tracks and overflowed.
set ::gcell_pitch 6.9
set ::macro_top_offset 0.8

# West pins, south to north, on met3 in the middle band
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set ::west_pin_groups [list \
  samples_in [list sample_in_valid sample_in_frame {*}[bus_bits sample_in_data 24]] \
  body_out [list body_out_valid body_out_frame {*}[bus_bits body_out_data 24]] \
  pilots_in [list pilot_in_valid pilot_in_ready pilot_in_tag pilot_in_last {*}[bus_bits pilot_in_data 32]] \
  response_out [list response_out_valid response_out_ready response_out_tag response_out_last \
    {*}[bus_bits response_out_data 32]]]
set ::west_pin_layer met3
set ::west_pin_pitch 8.16
set ::west_group_gap 40.8

# South pins, west to east, on met2 in the corridor west of DL0
set ::south_pin_order [list {*}[bus_bits scan_in 8] scan_en clk_core rst_n {*}[bus_bits scan_out 8]]
set ::south_pin_layer met2
set ::south_pin_pitch 2.76

# Scan
set ::scan_chains 8
