# A1: the B stepping's two changes on A0's routed database, in metal only
#
# Every cell comes from A0's spare clusters, and no instance is added, moved or resized. The
# spares' inputs are tied to their cluster's conb_1 over met1, so only mcon and the metals
# above change. Nets are found by the names that A0 keeps for this purpose (section Respin
# of the specification).

source $::env(SCRIPTS_DIR)/load.tcl
load_design a0_final.odb a0_final.sdc
source $::env(FLOW_DIR)/objects.tcl
source $::env(FLOW_DIR)/route.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The incremental router follows the edits from here on.
global_route -start_incremental

# Nets and pins
# Flat synthesis writes bus bits with escaped brackets.
proc kept_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "A1: no net $name in A0"
  }
  return $net
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "A1: no instance $name in A0"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "A1: [$inst getName]/$pin is on no net"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "A1: net [$net getName] has no driver"
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set ::touched {}
set ::created {}

proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::created $net
  touch $net
  return $net
}

# The kept nets and A0's tie buffer are dont_touch, which odb enforces on every edit, so
# each edit releases them for its own duration.
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    touch $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc attach {inst pin net} {
  move_iterm [$inst findITerm $pin] $net
}

# Spares
# A gate is free while its output is on no net, and a flop while its D input is on its
# cluster's tie.
set ::taken {}

proc spare_is_free {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *sedfxtp* $master]} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_tie_low_* [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc take_spare {kind point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_${kind}_\[0-9\]+\$" [$inst getName]] || $inst in $::taken || ![spare_is_free $inst]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "A1: no free $kind spare left"
  }
  lappend ::taken $best
  $best setDoNotTouch 0
  puts [format "A1: %-20s %-18s %7.1f um from its loads" [$best getName] $kind [um $best_distance]]
  return $best
}

# Spares for a group of cells of one kind, each with its target point. The nearest free
# spare is taken in turn, and then pairs are swapped, or a spare exchanged for a free one,
# while that lowers the sum of squared distances. Long new wires are what break the
# antenna rule at the small spare inputs, and the first choices of a greedy pass leave the
# last cells far out.
proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc spare_cost {point inst} {
  lassign $point x y
  lassign [spare_centre $inst] spare_x spare_y
  set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
  return [expr {$distance * $distance}]
}

proc assign_spares {kind targets} {
  set pool {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_${kind}_\[0-9\]+\$" [$inst getName]] && $inst ni $::taken && [spare_is_free $inst]} {
      lappend pool $inst
    }
  }
  set chosen {}
  foreach target $targets {
    set best ""
    foreach inst $pool {
      if {$inst in $chosen} {
        continue
      }
      if {$best eq "" || [spare_cost $target $inst] < [spare_cost $target $best]} {
        set best $inst
      }
    }
    if {$best eq ""} {
      error "A1: no free $kind spare left"
    }
    lappend chosen $best
  }

  set count [llength $targets]
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      set target_i [lindex $targets $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set target_j [lindex $targets $j]
        set spare_i [lindex $chosen $i]
        set spare_j [lindex $chosen $j]
        if {[spare_cost $target_i $spare_j] + [spare_cost $target_j $spare_i] <
            [spare_cost $target_i $spare_i] + [spare_cost $target_j $spare_j]} {
          lset chosen $i $spare_j
          lset chosen $j $spare_i
          set changed 1
        }
      }
      foreach inst $pool {
        if {$inst ni $chosen && [spare_cost $target_i $inst] < [spare_cost $target_i [lindex $chosen $i]]} {
          lset chosen $i $inst
          set changed 1
        }
      }
    }
  }

  foreach inst $chosen target $targets {
    lappend ::taken $inst
    $inst setDoNotTouch 0
    puts [format "A1: %-20s %-18s %7.1f um from its loads" [$inst getName] $kind [um [expr {sqrt([spare_cost $target $inst])}]]]
  }
  return $chosen
}

# The synchronous reset reaches the block through a tree of buffers, so a spare takes it
# from the copy whose driver lies nearest, rather than from the tree's root across the die.
proc nearest_copy {net point} {
  lassign $point x y
  set best $net
  set best_distance ""
  set queue [list $net]
  set seen [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set box [[[driver $current] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && $output ni $seen} {
        lappend seen $output
        lappend queue $output
      }
    }
  }
  return $best
}

# A tied input must still be on its cluster's low tie, since the change relies on that 0.
proc expect_tied_low {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ![string match spare_tie_low_* [$net getName]]} {
    error "A1: [$inst getName]/$pin is not on its cluster's tie"
  }
}

# The constant 1 comes from the HI output of the cluster's tie, which A0 leaves open.
proc tie_high {spare} {
  regexp {_([0-9]+)$} [$spare getName] -> index
  set tie [find_instance spare_tie_$index]
  set iterm [$tie findITerm HI]
  if {[$iterm getNet] ne "NULL"} {
    return [$iterm getNet]
  }
  set net [new_net spare_tie_high_$index]
  $tie setDoNotTouch 0
  $iterm connect $net
  $tie setDoNotTouch 1
  return $net
}

# Loads of a kept register output, without the scan chain's next flop and antenna diodes
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && ![string match *diode* $master]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Change a, drop after two frames
set update [kept_net u_delay_tracker.tracker_update]
set reset [kept_net u_delay_tracker.tracker_reset]
set cells_a {}
set slots {}
set drop_targets {}
for {set slot 0} {$slot < 8} {incr slot} {
  set drop [kept_net u_delay_tracker.slot_drop\[$slot\]]
  set load [kept_net u_delay_tracker.slot_load\[$slot\]]
  set selection [functional_loads $drop]
  if {[llength $selection] == 0} {
    error "A1: slot_drop\[$slot\] has no load in the selection logic"
  }
  lappend slots [list $drop $load $selection]
  lappend drop_targets [centre [concat $selection [list [driver $drop]]]]
}

# Spare places
# The drop mux lies on the timing path from the slot registers into the selection logic,
# so it takes the nearest muxes first, and each slot's flop sits by its drop mux. The
# next-state mux sits halfway between its flop and the slot registers that feed it. Four
# enable muxes each drive two flops, because one mux2_1 over all eight broke the slew limit.
set drop_muxes [assign_spares mux2 $drop_targets]
set flop_targets {}
foreach drop_mux $drop_muxes {
  lappend flop_targets [spare_centre $drop_mux]
}
set miss_flops [assign_spares sedfxtp $flop_targets]
set mux_targets {}
foreach slot_data $slots miss_flop $miss_flops {
  lassign $slot_data drop load selection
  lassign [spare_centre $miss_flop] flop_x flop_y
  lassign [centre [list [driver $drop] [driver $load]]] source_x source_y
  lappend mux_targets [list [expr {($flop_x + $source_x) / 2.0}] [expr {($flop_y + $source_y) / 2.0}]]
}
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [spare_centre [lindex $miss_flops [expr {2 * $pair}]]] first_x first_y
  lassign [spare_centre [lindex $miss_flops [expr {2 * $pair + 1}]]] second_x second_y
  lappend mux_targets [list [expr {($first_x + $second_x) / 2.0}] [expr {($first_y + $second_y) / 2.0}]]
}
set muxes [assign_spares mux2 $mux_targets]
set next_muxes [lrange $muxes 0 7]
set enable_muxes [lrange $muxes 8 11]

set miss_enables {}
foreach enable_mux $enable_muxes {
  set miss_enable [new_net eco_miss_enable_[llength $miss_enables]]
  attach $enable_mux A0 $update
  attach $enable_mux A1 [tie_high $enable_mux]
  attach $enable_mux S [nearest_copy $reset [spare_centre $enable_mux]]
  attach $enable_mux X $miss_enable
  lappend miss_enables $miss_enable
  lappend cells_a $enable_mux
}

for {set slot 0} {$slot < 8} {incr slot} {
  lassign [lindex $slots $slot] drop load selection
  set miss_flop [lindex $miss_flops $slot]
  set drop_mux [lindex $drop_muxes $slot]
  set next_mux [lindex $next_muxes $slot]

  set miss [[$miss_flop findITerm Q] getNet]
  if {$miss eq "NULL"} {
    set miss [new_net eco_miss_$slot]
    attach $miss_flop Q $miss
  }
  touch $miss

  # confirmed_drop = miss ? slot_drop : 0, in place of slot_drop at the selection logic
  expect_tied_low $drop_mux A0
  set confirmed [new_net eco_confirmed_drop_$slot]
  foreach iterm $selection {
    move_iterm $iterm $confirmed
  }
  touch $drop
  attach $drop_mux A1 $drop
  attach $drop_mux S $miss
  attach $drop_mux X $confirmed

  # miss_next = slot_load ? 0 : slot_drop
  expect_tied_low $next_mux A1
  set miss_next [new_net eco_miss_next_$slot]
  attach $next_mux A0 $drop
  attach $next_mux S $load
  attach $next_mux X $miss_next

  attach $miss_flop D $miss_next
  attach $miss_flop DE [lindex $miss_enables [expr {$slot / 2}]]
  lappend cells_a $miss_flop $drop_mux $next_mux
}

# Change b, late pilot flag
# The gain solver's kept output was merged into the top-level net by repair, which then
# carries the same register.
set pilot_start [kept_net u_packet_decoder.pilot_start]
set status_read [kept_net u_packet_decoder.status_read]
set sticky_bit [kept_net u_packet_decoder.sticky_status_bit]
set solve_busy [$block findNet u_gain_solver.solve_busy]
if {$solve_busy eq "NULL"} {
  set solve_busy [kept_net solve_busy]
}
set near_decoder [centre [list [driver $pilot_start] [driver $status_read]]]
set cells_b {}

set late_gate [take_spare nand2 $near_decoder]
set late_start_n [new_net eco_late_start_n]
attach $late_gate A $pilot_start
attach $late_gate B $solve_busy
attach $late_gate Y $late_start_n

set next_gate [take_spare nor2 $near_decoder]
set sticky_next [new_net eco_sticky_next]
attach $next_gate A $late_start_n
attach $next_gate B [nearest_copy $reset [spare_centre $next_gate]]
attach $next_gate Y $sticky_next

set quiet_gate [take_spare nor2 $near_decoder]
set sticky_quiet [new_net eco_sticky_quiet]
attach $quiet_gate A [nearest_copy $reset [spare_centre $quiet_gate]]
attach $quiet_gate B $status_read
attach $quiet_gate Y $sticky_quiet

set enable_gate [take_spare nand2 $near_decoder]
set sticky_enable [new_net eco_sticky_enable]
attach $enable_gate A $sticky_quiet
attach $enable_gate B $late_start_n
attach $enable_gate Y $sticky_enable

# The flag's Q takes over the kept net from A0's tie buffer, with the flag's scan chain
# successor.
set sticky_flop [take_spare sedfxtp $near_decoder]
attach $sticky_flop D $sticky_next
attach $sticky_flop DE $sticky_enable
move_iterm [driver $sticky_bit] NULL
set chain [[$sticky_flop findITerm Q] getNet]
if {$chain ne "NULL"} {
  foreach iterm [$chain getITerms] {
    move_iterm $iterm $sticky_bit
  }
  set ::touched [lsearch -all -inline -not -exact $::touched $chain]
  odb::dbNet_destroy $chain
} else {
  attach $sticky_flop Q $sticky_bit
}
lappend cells_b $late_gate $next_gate $quiet_gate $enable_gate $sticky_flop

# Status snapshot bit 63
# A0 has no flop for it, since synthesis saw a constant, and bit 31 of the reply selects
# nothing for word 1. The snapshot flops hold through a mux whose select is the inverted
# load (the o21bai after status_read), so the new flop takes that load through an inverter
# on DE. The reply's bit 31 for words 0 to 3 is NOR(A, B) in _091191_, where A selects
# words 2 and 3 and B is the inverted word 2 or 3 bit. It becomes NOR(copy_word_q[2],
# copy_word_q[1] ? B : NAND(copy_word_q[0], snapshot bit 63)), which is the same for words 0,
# 2 and 3 and gives the flag in word 1.
set load_gate [find_instance _076530_]
if {[[$load_gate findITerm A1] getNet] ne $status_read} {
  error "A1: _076530_ is no longer the snapshot load gate"
}
set hold [pin_net $load_gate Y]
set reply_gate [find_instance _091191_]
set words_2_3 [pin_net $reply_gate B]
set word_2_3_mux [[driver $words_2_3] getInst]
if {[pin_net $word_2_3_mux A0] ne [kept_net u_response_generator.snapshot_q\[95\]]} {
  error "A1: _091191_/B no longer carries snapshot bit 95"
}
set word_select {}
foreach bit {0 1 2} {
  lappend word_select [kept_net u_response_generator.copy_word_q\[$bit\]]
}
set near_reply [centre [list [$reply_gate findITerm Y]]]

set load_inverter [take_spare inv $near_reply]
set snapshot_load [new_net eco_snapshot_load_63]
attach $load_inverter A $hold
attach $load_inverter Y $snapshot_load

set snapshot_flop [take_spare sedfxtp $near_reply]
attach $snapshot_flop D $sticky_bit
attach $snapshot_flop DE $snapshot_load
set snapshot_bit [[$snapshot_flop findITerm Q] getNet]
if {$snapshot_bit eq "NULL"} {
  set snapshot_bit [new_net eco_snapshot_63]
  attach $snapshot_flop Q $snapshot_bit
}
touch $snapshot_bit

set word_1_gate [take_spare nand2 $near_reply]
set word_1_n [new_net eco_word_1_bit_31_n]
attach $word_1_gate A [lindex $word_select 0]
attach $word_1_gate B $snapshot_bit
attach $word_1_gate Y $word_1_n

set word_mux [take_spare mux2 $near_reply]
set low_words [new_net eco_words_0_3_bit_31_n]
attach $word_mux A0 $word_1_n
attach $word_mux A1 $words_2_3
attach $word_mux S [lindex $word_select 1]
attach $word_mux X $low_words

attach $reply_gate A [lindex $word_select 2]
attach $reply_gate B $low_words
lappend cells_b $load_inverter $snapshot_flop $word_1_gate $word_mux

# Cell counts
set count_a [llength $cells_a]
set count_b [llength $cells_b]
puts "A1: change a takes $count_a spare cells, change b $count_b"
set report [open $::env(REPORTS_DIR)/a1_cells.txt w]
foreach {change cells} [list a $cells_a b $cells_b] {
  foreach inst $cells {
    puts $report "$change [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report
if {$count_a >= 30 || $count_b >= 30} {
  error "A1: a change takes 30 or more cells"
}

# The spare gates were dont_touch in A0 and stay so.
foreach inst $::taken {
  if {![string match *sedfxtp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Every net that the change made or touched has one driver
foreach net $::touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 && [llength [$net getITerms]] > 0} {
    error "A1: net [$net getName] has $drivers drivers"
  }
}

# Routing of the touched nets
# The metal fill is taken out first and written again after routing, because new wires run
# where A0 had fill. The router's vias can reach a few nanometres past a narrow pin on li1,
# which the XOR of A0 and A1 then shows. Moving them back after routing broke the routing
# rules in run 19, so they stay where the router puts them.
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
puts "A1: [llength $fills] fill shapes removed, [llength $::touched] nets to route again"
foreach net $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_a1.rpt

# Layer jumpers on the new global routes
# No diode can be added in a metal-only revision. The antenna repair works on detailed wires
# once any net has them, so every other net is special for its duration, and the repair
# then sees only the new global routes of the touched nets.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [lsearch -exact $::touched $net] < 0} {
    $net setSpecial
    lappend held $net
  }
}
repair_antennas -jumper_only -iterations 3
foreach net $held {
  $net clearSpecial
}

detailed_route -output_drc $::env(REPORTS_DIR)/a1_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1

set violations [check_antennas -report_file $::env(REPORTS_DIR)/a1_antennas.log]
puts "A1: $violations nets over the antenna ratio"

density_fill -rules $::env(FILL_CONFIG)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
