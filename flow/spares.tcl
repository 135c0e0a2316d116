# Spare cells for metal-only changes, one cluster in every 100 um square of rows

source $::env(FLOW_DIR)/objects.tcl

set spare_square 100.0
set spare_target 0.03
# The mux and the inverter are the _2 sizes, which take no more sites than the _1. A1's first
# build (run 20) drove up to 200 um of new wire from them and broke the slew limit. The diode
# lets a metal-only change repair an antenna, since it can't add a cell.
set ::spare_masters {
  sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__sedfxtp_1 sky130_fd_sc_hd__diode_2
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

# Cells already fixed in the rows (taps, end caps), as intervals in um by row bottom. Run 13
# put some spares over taps at the east edge, and the legalizer moved them into the next
# square, so a cluster now steps over them.
proc fixed_intervals {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [instance_box $inst] left bottom right top
    dict lappend rows [format %.2f $bottom] [list $left $right]
  }
  return $rows
}

proc skip_fixed {row_bottom x width} {
  set key [format %.2f $row_bottom]
  if {![dict exists $::spare_fixed $key]} {
    return $x
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval [dict get $::spare_fixed $key] {
      lassign $interval left right
      if {$x < $right - 1e-6 && $x + $width > $left + 1e-6} {
        set x [expr {ceil($right / 0.46 - 1e-6) * 0.46}]
        set moved 1
      }
    }
  }
  return $x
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
  set margin 0.0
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
    set centred [expr {min(max($centre_x - $length / 2, $usable_left), $usable_right - $length)}]
    # A run from the centre, or from the piece's west end where taps leave the centre short;
    # the start that places more cells wins.
    set best_run {}
    foreach start [list $centred $usable_left] {
      set x [expr {max($start, $usable_left)}]
      set x [expr {floor($x / 0.46 + 1e-6) * 0.46}]
      if {$x < $usable_left - 1e-6} {
        set x [expr {$x + 0.46}]
      }
      set run {}
      set i $next
      while {$i < [llength $widths]} {
        set x [skip_fixed $piece_bottom $x [lindex $widths $i]]
        if {$x + [lindex $widths $i] > $usable_right + 1e-6} {
          break
        }
        lappend run [list $x $piece_bottom]
        set x [expr {$x + [lindex $widths $i]}]
        incr i
      }
      if {[llength $run] > [llength $best_run]} {
        set best_run $run
      }
    }
    lappend sites {*}$best_run
    incr next [llength $best_run]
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

  # All are FIRM, so that the legalizer moves the logic around them and not them. The gates
  # and the tie are dont_touch; the flop is left free for the tree builder and the scan
  # chains, and keeps its size by the rules in flow/placement_rules.tcl. The tie keeps a
  # free site on each side.
  # The legalizer leaves FIRM cells as they are, so each takes its row's orientation here.
  # Without it, the cells in flipped rows had their supply pins on the wrong rails (run 15).
  foreach inst $cells site $sites {
    lassign $site x y
    set pad [expr {$inst eq $tie ? 0.46 : 0.0}]
    $inst setOrient [dict get $::row_orients [dbu $y]]
    $inst setLocation [dbu [expr {$x + $pad}]] [dbu $y]
    $inst setPlacementStatus FIRM
    if {![string match *sedfxtp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lassign [instance_box $inst] cell_left cell_bottom cell_right
    dict lappend ::spare_fixed [format %.2f $cell_bottom] [list [expr {$cell_left - $pad}] \
      [expr {$cell_right + $pad}]]
  }
}

# One cluster a square
set ::spare_fixed [fixed_intervals]
set ::row_orients {}
foreach row [$block getRows] {
  dict set ::row_orients [[$row getBBox] yMin] [$row getOrient]
}
# The sites a cluster takes: the tie's include a free site on each side.
set widths {}
set cluster_area 0.0
foreach master_name [list sky130_fd_sc_hd__conb_1 {*}$::spare_masters] {
  set width [lindex [master_size $master_name] 0]
  set cluster_area [expr {$cluster_area + $width * 2.72}]
  lappend widths [expr {$master_name eq "sky130_fd_sc_hd__conb_1" ? $width + 0.92 : $width}]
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

# Two more clusters in each square around the registers that the B stepping is expected to
# change, and in the squares next to it. Change a reworks the tracker's slot table and change b
# the decoder's status words. A1's first build took its spares up to 200 um away and missed
# setup and slew on those wires.
set changing_registers {
  {^u_delay_tracker\.(slot_drop|slot_valid|slot_load|tracker_update)}
  {^u_packet_decoder\.(status_|pilot_start)}
}
set near_squares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp [join $changing_registers |] $name]} {
    continue
  }
  lassign [instance_box $inst] left bottom
  set column [expr {int(floor(($left - $core_left) / $spare_square))}]
  set row [expr {int(floor(($bottom - $core_bottom) / $spare_square))}]
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      dict set near_squares "[expr {$column + $step_x}] [expr {$row + $step_y}]" 1
    }
  }
}
set placed_near 0
foreach square $squares {
  lassign $square left bottom right top
  set key "[expr {int(floor(($left - $core_left) / $spare_square + 1e-6))}] [expr {int(floor(($bottom - $core_bottom) / $spare_square + 1e-6))}]"
  if {![dict exists $near_squares $key]} {
    continue
  }
  set middle_x [expr {($left + $right) / 2}]
  set middle_y [expr {($bottom + $top) / 2}]
  foreach quadrant [list [list $left $bottom $middle_x $middle_y] [list $middle_x $middle_y $right $top]] {
    set sites [cluster_sites {*}$quadrant $widths]
    if {[llength $sites]} {
      add_spare_cluster $clusters $sites
      incr clusters
      incr placed_near
    }
  }
}
puts "spares: $placed_near clusters near the registers expected to change, in [dict size $near_squares] squares"

# Further clusters, spread evenly over the squares, until spares reach the target share.
# Each goes into the square's rows as if the first cluster's cells were a blockage.
set cell_area [standard_cell_area]
set spare_area [expr {$clusters * $cluster_area}]
set missing [expr {$spare_target * $cell_area - $spare_area}]
set extra [expr {max(0, int(ceil($missing / ($cluster_area * (1.0 - $spare_target)))))}]
set extra [expr {min($extra, [llength $squares])}]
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

puts [format "spares: %d clusters (%d near the changing registers, %d spread), %.0f um2, %.2f%% of %.0f um2 cell area" \
  $clusters $placed_near $placed_extra $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
