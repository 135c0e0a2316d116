# Spare cells for metal-only changes, one cluster in every 100 um square of rows

source $::env(FLOW_DIR)/objects.tcl

set spare_square 100.0
set spare_target 0.03
set ::spare_masters {
  sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_1
  sky130_fd_sc_hd__mux2_1 sky130_fd_sc_hd__sedfxtp_1
}
set block [ord::get_db_block]
set ::spare_clock_net [port_net clk_core]

# Row area of each square, as a list of row pieces clipped to it
proc square_rows {left bottom right top} {
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [row_box $row] row_left row_bottom row_right row_top
    if {$row_bottom < $bottom || $row_top > $top || $row_right <= $left || $row_left >= $right} {
      continue
    }
    lappend pieces [list [expr {max($left, $row_left)}] $row_bottom [expr {min($right, $row_right)}] $row_top]
  }
  return $pieces
}

proc row_box {row} {
  set box [$row getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Soft blockages hold buffers only, so no spare goes there.
proc in_soft_blockage {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {$x >= [um [$box xMin]] && $x <= [um [$box xMax]] && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
      return 1
    }
  }
  return 0
}

# Point on a row piece nearest the square's centre, or nothing if the square has too little row
proc cluster_site {left bottom right top} {
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  set row_area 0.0
  set best {}
  set best_distance 1e9
  foreach piece [square_rows $left $bottom $right $top] {
    lassign $piece piece_left piece_bottom piece_right piece_top
    if {$piece_right - $piece_left < 20.0 || [in_soft_blockage [expr {($piece_left + $piece_right) / 2}] $piece_bottom]} {
      continue
    }
    set row_area [expr {$row_area + ($piece_right - $piece_left) * ($piece_top - $piece_bottom)}]
    set x [expr {min(max($centre_x, $piece_left + 10.0), $piece_right - 10.0)}]
    set distance [expr {abs($x - $centre_x) + abs($piece_bottom - $centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {$x - 10.0}] $piece_bottom]
    }
  }
  if {$row_area < 0.25 * ($right - $left) * ($top - $bottom)} {
    return {}
  }
  return $best
}

proc add_spare_cluster {index x y} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] spare_tie_$index]
  set tie_net [odb::dbNet_create $block spare_tie_low_$index]
  [$tie findITerm LO] connect $tie_net
  set cells [list $tie]
  foreach master_name $::spare_masters {
    set kind [lindex [split [string map {sky130_fd_sc_hd__ ""} $master_name] _] 0]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${kind}_$index]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect $::spare_clock_net }
        SCE - SCD { }
        default { $iterm connect $tie_net }
      }
    }
    lappend cells $inst
  }

  # The gates and their tie are held, and the flop is left free for the tree builder.
  foreach inst $cells {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    if {![string match *sedfxtp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
  }
}

# One cluster a square
lassign [core_box] core_left core_bottom core_right core_top
set sites {}
for {set bottom $core_bottom} {$bottom < $core_top} {set bottom [expr {$bottom + $spare_square}]} {
  for {set left $core_left} {$left < $core_right} {set left [expr {$left + $spare_square}]} {
    set site [cluster_site $left $bottom [expr {min($left + $spare_square, $core_right)}] \
      [expr {min($bottom + $spare_square, $core_top)}]]
    if {[llength $site]} {
      lappend sites $site
    }
  }
}
set clusters 0
foreach site $sites {
  add_spare_cluster $clusters {*}$site
  incr clusters
}

# Further clusters, spread evenly a row above or below the first ones, until spares reach
# the target share
set cluster_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_*_0 [$inst getName]]} {
    set master [$inst getMaster]
    set cluster_area [expr {$cluster_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set cell_area [standard_cell_area]
set spare_area [expr {$clusters * $cluster_area}]
set missing [expr {$spare_target * $cell_area - $spare_area}]
set extra [expr {max(0, int(ceil($missing / ($cluster_area * (1.0 - $spare_target)))))}]
set extra [expr {min($extra, [llength $sites])}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
for {set i 0} {$i < $extra} {incr i} {
  lassign [lindex $sites [expr {int($i * [llength $sites] / $extra)}]] x y
  set y_above [expr {$y + $row_height}]
  if {[in_soft_blockage $x $y_above] || [in_soft_blockage [expr {$x + 60.0}] $y_above]} {
    set y_above [expr {$y - $row_height}]
  }
  add_spare_cluster $clusters $x $y_above
  incr clusters
  set spare_area [expr {$spare_area + $cluster_area}]
}
set cell_area [standard_cell_area]

# Supply pins of the new cells
# The grid's connection rules were applied before the spares existed, so they are applied
# again here, with the spares released from dont_touch, which global_connect skips. Without
# it the spares' rails abut the row rails in the layout while the database leaves their
# supply pins on no net.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

puts [format "spares: %d clusters (%d extra), %.0f um2, %.2f%% of %.0f um2 cell area" \
  $clusters $extra $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
