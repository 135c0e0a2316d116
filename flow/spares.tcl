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

# Rows whose lower edge lies in a square, clipped to it
proc square_rows {left bottom right top} {
  set pieces {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [row_box $row] row_left row_bottom row_right row_top
    if {$row_bottom < $bottom || $row_bottom >= $top || $row_right <= $left || $row_left >= $right} {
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

# Cell origins of one cluster in a square, nearest its centre first. A cluster runs on along
# the row and wraps onto the next piece of row in the square, so that thin strips beside the
# SRAM keep-outs get one too. Nothing is returned when the square's rows can't hold it.
proc cluster_sites {left bottom right top widths} {
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  set margin 1.38
  set ranked {}
  foreach piece [square_rows $left $bottom $right $top] {
    lassign $piece piece_left piece_bottom piece_right piece_top
    set x [expr {min(max($centre_x, $piece_left), $piece_right)}]
    lappend ranked [list [expr {abs($x - $centre_x) + abs($piece_bottom - $centre_y)}] $piece]
  }
  set sites {}
  set next 0
  foreach entry [lsort -real -index 0 $ranked] {
    lassign [lindex $entry 1] piece_left piece_bottom piece_right piece_top
    set usable_left [expr {$piece_left + $margin}]
    set usable_right [expr {$piece_right - $margin}]
    set length 0.0
    for {set i $next} {$i < [llength $widths]} {incr i} {
      set length [expr {$length + [lindex $widths $i]}]
    }
    set x [expr {min(max($centre_x - $length / 2, $usable_left), $usable_right - $length)}]
    set x [expr {max($x, $usable_left)}]
    set x [expr {floor($x / 0.46 + 1e-6) * 0.46}]
    if {$x < $usable_left} {
      set x [expr {$x + 0.46}]
    }
    while {$next < [llength $widths] && $x + [lindex $widths $next] <= $usable_right + 1e-6} {
      lappend sites [list $x $piece_bottom]
      set x [expr {$x + [lindex $widths $next]}]
      incr next
    }
    if {$next == [llength $widths]} {
      return $sites
    }
  }
  return {}
}

proc add_spare_cluster {index sites} {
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
  foreach inst $cells site $sites {
    $inst setLocation [dbu [lindex $site 0]] [dbu [lindex $site 1]]
    $inst setPlacementStatus PLACED
    if {![string match *sedfxtp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

# One cluster a square
set widths {}
foreach master_name [list sky130_fd_sc_hd__conb_1 {*}$::spare_masters] {
  lappend widths [lindex [master_size $master_name] 0]
}
set cluster_area 0.0
foreach width $widths {
  set cluster_area [expr {$cluster_area + $width * 2.72}]
}
lassign [core_box] core_left core_bottom core_right core_top
set squares {}
for {set bottom $core_bottom} {$bottom < $core_top} {set bottom [expr {$bottom + $spare_square}]} {
  for {set left $core_left} {$left < $core_right} {set left [expr {$left + $spare_square}]} {
    set square [list $left $bottom [expr {min($left + $spare_square, $core_right)}] \
      [expr {min($bottom + $spare_square, $core_top)}]]
    set sites [cluster_sites {*}$square $widths]
    if {[llength $sites]} {
      add_spare_cluster [llength $squares] $sites
      lappend squares $square
    } elseif {[llength [square_rows {*}$square]]} {
      puts "spares: square at [lrange $square 0 1] has rows but no room for a cluster"
    }
  }
}
set clusters [llength $squares]

# Further clusters, spread evenly over the squares, until spares reach the target share.
# Each goes into the square's rows as if the first cluster's cells were a blockage.
set cell_area [standard_cell_area]
set spare_area [expr {$clusters * $cluster_area}]
set missing [expr {$spare_target * $cell_area - $spare_area}]
set extra [expr {max(0, int(ceil($missing / ($cluster_area * (1.0 - $spare_target)))))}]
set extra [expr {min($extra, $clusters)}]
set placed_extra 0
for {set i 0} {$i < $extra} {incr i} {
  lassign [lindex $squares [expr {int($i * [llength $squares] / $extra)}]] left bottom right top
  set sites [cluster_sites $left [expr {$bottom + 2.72}] $right $top $widths]
  if {![llength $sites]} {
    set sites [cluster_sites $left $bottom $right [expr {$top - 2.72}] $widths]
  }
  if {[llength $sites]} {
    add_spare_cluster $clusters $sites
    incr clusters
    incr placed_extra
    set spare_area [expr {$spare_area + $cluster_area}]
  }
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
  $clusters $placed_extra $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
