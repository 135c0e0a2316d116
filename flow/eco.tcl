# Metal-only changes on the routed database, built from the placed spare cells

source $::env(FLOW_DIR)/objects.tcl

set ::eco_touched_nets {}

# An unused spare of one kind (nand2, nor2, inv, mux2, sedfxtp) nearest a point in um
proc nearest_spare {kind x y} {
  set best NULL
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_${kind}_* [$inst getName]]} {
      continue
    }
    set output [expr {$kind eq "sedfxtp" ? "Q" : [lindex {Y X} [string equal $kind mux2]]}]
    set net [[$inst findITerm $output] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      continue
    }
    lassign [instance_box $inst] left bottom right top
    set distance [expr {abs(($left + $right) / 2 - $x) + abs(($bottom + $top) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free spare $kind"
  }
  return $best
}

# Moves a spare's pins from its tie (or nothing) onto the given nets: {pin net ...}
proc connect_spare {inst connections} {
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend ::eco_touched_nets $old
      $iterm disconnect
    }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] $net_name]
    }
    $iterm connect $net
    lappend ::eco_touched_nets $net
  }
}

# Reroute only what changed. Old wires of every touched net are removed first, because
# the incremental router keeps a wire whose pins moved.
proc eco_route {} {
  global_route -start_incremental
  foreach net [lsort -unique $::eco_touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
  global_connect
}
