# Scan chains stitched in placement order: eight bands bottom up, each a serpentine of strips

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

set block [ord::get_db_block]
set strip_height 40.0
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

proc centre {inst} {
  lassign [instance_box $inst] left bottom right top
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::stitch_port_buffer $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}
set ::stitch_port_buffer $port_buffer

# Order
set placed {}
foreach flop [scan_flops] {
  lappend placed [list $flop {*}[centre $flop]]
}
set placed [lsort -real -index 2 $placed]
set total [llength $placed]
set chains {}
set start 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set length [expr {$total / $::scan_chains + ($chain < $total % $::scan_chains ? 1 : 0)}]
  set band [lrange $placed $start [expr {$start + $length - 1}]]
  incr start $length
  set band_bottom [lindex $band 0 2]
  set keyed {}
  foreach entry $band {
    lassign $entry flop x y
    set strip [expr {int(($y - $band_bottom) / $strip_height)}]
    lappend keyed [list $flop $strip [expr {$strip % 2 ? -$x : $x}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  lappend chains $ordered
}

# Scan enable tree in chain order: a buf_4 for every run of flops, a buf_8 for every chain.
# The port net would otherwise carry every flop, which stalls repair in the placer.
set run_length 32
set run_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set chain_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set scan_enable [port_net scan_en]

proc place_at_centroid {inst members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign [centre $member] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
  }
  $inst setLocation [dbu [expr {$x / [llength $members]}]] [dbu [expr {$y / [llength $members]}]]
  $inst setPlacementStatus PLACED
}

set chain 0
foreach ordered $chains {
  set chain_net [odb::dbNet_create $block scan_enable_chain_$chain]
  set driver [odb::dbInst_create $block $chain_buffer scan_enable_buffer_$chain]
  [$driver findITerm A] connect $scan_enable
  [$driver findITerm X] connect $chain_net
  set run_buffers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $run_length} {
    set run [lrange $ordered $first [expr {$first + $run_length - 1}]]
    set index [expr {$first / $run_length}]
    set run_net [odb::dbNet_create $block scan_enable_${chain}_$index]
    set buffer [odb::dbInst_create $block $run_buffer scan_enable_buffer_${chain}_$index]
    [$buffer findITerm A] connect $chain_net
    [$buffer findITerm X] connect $run_net
    foreach flop $run {
      set enable [$flop findITerm SCE]
      if {[$enable getNet] ne "NULL"} {
        $enable disconnect
      }
      $enable connect $run_net
    }
    place_at_centroid $buffer $run
    lappend run_buffers $buffer
  }
  place_at_centroid $driver $run_buffers
  incr chain
}

# Connect, from scan_in through the flops to scan_out
set chain 0
foreach ordered $chains {
  set in_port [find_port "scan_in\[$chain\]"]
  set in_net [port_net "scan_in\[$chain\]"]
  lassign [centre [lindex $ordered 0]] first_x first_y
  set port_box [$in_port getBBox]
  set chain_net [odb::dbNet_create $block scan_chain_${chain}_in]
  add_buffer scan_in_buffer_$chain $in_net $chain_net [um [$port_box xMin]] [expr {[um [$port_box yMax]] + 10.0}]

  foreach flop $ordered {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $chain_net
    set chain_net [output_net $flop Q]
  }

  # scan_out is tied low in the RTL: its tie, and any port buffer, now take the chain's end.
  set out_port [find_port "scan_out\[$chain\]"]
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [driver_of $out_net]
  if {$driver ne "NULL" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $chain_net
    set driver [driver_of $tie_net]
    set tie_inst [$driver getInst]
  } else {
    set tie_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set port_box [$out_port getBBox]
    add_buffer scan_out_buffer_$chain $chain_net $out_net [um [$port_box xMin]] [expr {[um [$port_box yMax]] + 10.0}]
  }
  if {$tie_inst ne "NULL" && [string match *conb* [[$tie_inst getMaster] getName]]} {
    set used 0
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie_inst
    }
  }
  puts "scan chain $chain: [llength $ordered] flops"
  incr chain
}
