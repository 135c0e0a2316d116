# Port placement: wide buses on the west edge, clock, reset and scan in the south corridor

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

lassign [die_box] die_left die_bottom die_right die_top
lassign [core_box] core_left core_bottom core_right core_top
lassign [master_size sky130_sram_1kbyte_1rw1r_8x1024_8] row_width row_height

# West groups centred on the middle band between the SRAM rows
set pin_count 0
foreach {group pins} $::west_pin_groups {
  incr pin_count [llength $pins]
}
set group_count [expr {[llength $::west_pin_groups] / 2}]
set span [expr {($pin_count - $group_count) * $::west_pin_pitch + ($group_count - 1) * $::west_group_gap}]
set band_bottom [expr {$core_bottom + $row_height}]
set band_top [expr {$core_top - $row_height}]
set y [expr {($band_bottom + $band_top - $span) / 2}]

foreach {group pins} $::west_pin_groups {
  foreach pin $pins {
    set track_y [on_track $y 0.34 0.68]
    place_pin -pin_name $pin -layer $::west_pin_layer -location [list $die_left $track_y] \
      -pin_size {1.6 0.3} -force_to_die_boundary
    set y [expr {$y + $::west_pin_pitch}]
  }
  set y [expr {$y - $::west_pin_pitch + $::west_group_gap}]
}

# South corridor, centred between the core's west edge and DL0
set corridor_right [expr {$core_right - 3 * $row_width - 2 * $::row_channel}]
set span [expr {([llength $::south_pin_order] - 1) * $::south_pin_pitch}]
set x [expr {($core_left + $corridor_right - $span) / 2}]
foreach pin $::south_pin_order {
  set track_x [on_track $x 0.23 0.46]
  place_pin -pin_name $pin -layer $::south_pin_layer -location [list $track_x $die_bottom] \
    -pin_size {0.3 1.6} -force_to_die_boundary
  set x [expr {$x + $::south_pin_pitch}]
}
