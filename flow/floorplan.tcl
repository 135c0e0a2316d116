# SRAM placement, keep-outs and channels

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

# Lowest top edge at or above top that lies on the routing-grid offset
proc top_on_grid {top} {
  set steps [expr {ceil(($top - $::macro_top_offset) / $::gcell_pitch - 1e-6)}]
  return [expr {$steps * $::gcell_pitch + $::macro_top_offset}]
}

proc place_sram {label x y} {
  foreach {name master pattern orient} $::sram_plan {
    if {$name eq $label} {
      set inst [find_sram $master $pattern]
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus FIRM
      puts [format "%-4s %-28s %-5s %9.3f %9.3f" $label [$inst getName] $orient $x $y]
      return $inst
    }
  }
  error "no SRAM labelled $label"
}

lassign [core_box] core_left core_bottom core_right core_top
lassign [master_size sky130_sram_1kbyte_1rw1r_8x1024_8] row_width row_height
lassign [master_size sky130_sram_1kbyte_1rw1r_32x256_8] pilot_width pilot_height
lassign [master_size sky130_sram_2kbyte_1rw1r_32x512_8] window_width window_height

# North row, phasor table, flush with the core's top edge
set north_y [expr {$core_top - $row_height}]
if {abs([top_on_grid [expr {$core_top - 0.1}]] - $core_top) > 0.1} {
  error "core top edge $core_top is not on the routing-grid offset"
}
set x2 [expr {$core_right - $row_width}]
set x1 [expr {$x2 - $::row_channel - $row_width}]
set x0 [expr {$x1 - $::row_channel - $row_width}]
place_sram PH0 $x0 $north_y
place_sram PH1 $x1 $north_y
place_sram PH2 $x2 $north_y

# South row, delay line, raised off the core edge only as far as the grid offset needs
set south_top [top_on_grid [expr {$core_bottom + $row_height}]]
set south_y [expr {$south_top - $row_height}]
place_sram DL0 $x0 $south_y
place_sram DL1 $x1 $south_y
place_sram DL2 $x2 $south_y

# East column, bottom up, each with its channel below
set window_top [top_on_grid [expr {$south_top + [dict get $::east_channel HW] + $window_height}]]
place_sram HW [expr {$core_right - $window_width}] [expr {$window_top - $window_height}]
set profile_top [top_on_grid [expr {$window_top + [dict get $::east_channel PR] + $pilot_height}]]
place_sram PR [expr {$core_right - $pilot_width}] [expr {$profile_top - $pilot_height}]
set pilot_top [top_on_grid [expr {$profile_top + [dict get $::east_channel PI] + $pilot_height}]]
place_sram PI [expr {$core_right - $pilot_width}] [expr {$pilot_top - $pilot_height}]
if {$north_y - $pilot_top < $::north_channel_minimum} {
  error "channel above PI is [expr {$north_y - $pilot_top}] um, less than $::north_channel_minimum"
}

# The channels between the row macros carry wires and buffers only.
set block [ord::get_db_block]
foreach {left right} [list $x0 $x1 $x1 $x2] {
  set channel_left [expr {$left + $row_width}]
  foreach {bottom top} [list $south_y $south_top $north_y $core_top] {
    set blockage [odb::dbBlockage_create $block [dbu $channel_left] [dbu $bottom] [dbu $right] [dbu $top]]
    $blockage setSoft
  }
}

# So do the east channels, up to the macros' west edges. Logic that the placer left deep in
# them was wired across PR, and global routing overflowed at the west corners of PR and PI.
# Their mouths stay open for the capture registers.
set window_left [expr {$core_right - $window_width}]
set pilot_left [expr {$core_right - $pilot_width}]
foreach {left bottom top} [list \
  $window_left $south_top [expr {$window_top - $window_height}] \
  $pilot_left $window_top [expr {$profile_top - $pilot_height}] \
  $pilot_left $profile_top [expr {$pilot_top - $pilot_height}] \
  $pilot_left $pilot_top $north_y] {
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $core_right] [dbu $top]]
  $blockage setSoft
}
