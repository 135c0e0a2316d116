# After the tree: SRAM clocks on register leaves, port budgets against the built tree, then repair

# Nets of the ungated tree that drive registers, each with its buffer's location
proc ungated_leaves {} {
  set leaves {}
  set queue [list [port_net clk_core]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {__clkbuf_} $master_name]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {__s?e?dfxtp_} $master_name]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaves [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  return $leaves
}

set leaves [ungated_leaves]

# The SDC is read again once the tree exists, so that at_mean_arrival gives each port
# budget a reference pin at the mean arrival, and the leaves' arrivals can be read.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
set slow_corner [lindex $::env(CORNERS) 0]

source $::env(FLOW_DIR)/clock_balance.tcl

proc driver_pin {net} {
  set driver [$net getFirstOutput]
  return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

# At the clock pin of the leaf's first register; empty where the timer gives it no rising
# arrival of clk_core
proc leaf_arrival {net corner} {
  set register ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__s?e?dfxtp_} [[[$iterm getInst] getMaster] getName]]} {
      set register $iterm
      break
    }
  }
  if {$register eq ""} {
    return ""
  }
  set pin [get_pins "[[$register getInst] getName]/[[$register getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk_core $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals clk_core $corner]]
}

# SRAM clock pins on register leaves
# Run 13 hung each pin on its nearest leaf, and PH2 came 0.520 ns after the registers' mean
# at ss, since leaves differ in depth and arrival. Each pin now takes, of the leaves up to
# 100 um further than its nearest, the one whose arrival is nearest the registers' mean, with
# 1 ps for each um of extra wire.
# The arrivals exist once the timer has searched.
sta::worst_slack_cmd max
set timed_leaves {}
set leaf_arrivals {}
foreach leaf $leaves {
  set arrival [leaf_arrival [lindex $leaf 0] $slow_corner]
  if {$arrival eq ""} {
    puts "clock tree: no arrival on [[lindex $leaf 0] getName], not a candidate"
    continue
  }
  lappend timed_leaves $leaf
  lappend leaf_arrivals $arrival
}
set leaf_mean [mean_clock_arrival clk_core $slow_corner]
puts [format "clock tree: %d register leaves, %d timed, register mean %.3f ns at %s" \
  [llength $leaves] [llength $timed_leaves] $leaf_mean $slow_corner]
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach leaf $timed_leaves arrival $leaf_arrivals {
    lassign $leaf net leaf_x leaf_y
    lappend ranked [list [um [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] $arrival $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set nearest [lindex $ranked 0 0]
  set best {}
  set best_cost 1e12
  foreach candidate $ranked {
    lassign $candidate distance arrival net
    if {$distance > $nearest + 100.0} {
      break
    }
    set cost [expr {abs($arrival - $leaf_mean) + 0.001 * ($distance - $nearest)}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  lassign $best distance arrival net
  $iterm connect $net
  puts [format "clock tree: %s/clk0 on %s, %.0f um from its buffer (nearest %.0f), leaf at %.3f ns" \
    [[$iterm getInst] getName] [$net getName] $distance $nearest $arrival]
}

# Leaf buffers by the slew at their sinks
# Run 14 read 254 ps at tt on two spare flops' clock pins, against the specification's 150.
# Each leaf whose worst sink slew at ss on placement estimates exceeds 0.20 ns gets a
# stronger buffer, up to clkbuf_16.
# One that already has clkbuf_16 gives its registers to the leaves below it, where it drives
# clock buffers, or else is split: its registers in two halves across their longer spread,
# each half behind a clkbuf_8 at its centre. Clock buffers and SRAM clock pins stay on the
# net, so that the leaves below keep their arrival.
proc split_leaf {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__s?e?dfxtp_} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm {*}[iterm_center $iterm]]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sinks [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set part 0
  foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set name "[$net getName]_split$part"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set half_net [odb::dbNet_create $block $name]
    $half_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $half_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $half_net
    }
    $buffer setLocation [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr part
  }
  global_connect
  return [llength $sinks]
}

# A register that the tree builder hung on a net of clock buffers goes to the nearest leaf
# below. Run 15 left spare_sedfxtp_215 on a net with ten clkbuf_16 loads (282 ps at tt).
proc rehang_registers {net} {
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clkbuf_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend children [list [[$inst findITerm X] getNet] {*}[$inst getLocation]]
    } elseif {[regexp {__s?e?dfxtp_} $master]} {
      lappend registers $iterm
    }
  }
  if {![llength $children]} {
    return 0
  }
  foreach iterm $registers {
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 1e12
    foreach child $children {
      lassign $child child_net child_x child_y
      set distance [expr {abs($child_x - $x) + abs($child_y - $y)}]
      if {$distance < $best_distance} {
        set best $child_net
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
  }
  return [llength $registers]
}

# Every clock net that drives registers, through clock gates too. Run 40 left a register of the
# response generator's gated tree on a net of clkbuf_16 loads, 278 ps at tt on the final layout.
proc register_nets {} {
  set nets {}
  set queue [list [port_net clk_core]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set output NULL
      if {[regexp {__clkbuf_} $master_name]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[regexp {__sdlclkp_} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__s?e?dfxtp_} $master_name]} {
        incr registers
      }
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
    if {$registers && [$net getFirstOutput] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set leaf_slew_limit 0.20
set upsized 0
set split 0
foreach net [register_nets] {
  for {set step 0} {$step < 2} {incr step} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $leaf_slew_limit} {
      break
    }
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__clkbuf_)(\d+)$} $master -> prefix strength] || $strength >= 16} {
      set moved [rehang_registers $net]
      if {$moved} {
        puts [format "clock tree: %s at %.3f ns of sink slew with %s, %d registers moved to the leaves below" \
          [$net getName] $worst $master $moved]
      } else {
        set moved [split_leaf $net]
        puts [format "clock tree: %s at %.3f ns of sink slew with %s, %d registers split over two buffers" \
          [$net getName] $worst $master $moved]
      }
      incr split [expr {$moved > 0}]
      break
    }
    set stronger [[ord::get_db] findMaster "$prefix[expr {$strength * 2}]"]
    $driver swapMaster $stronger
    incr upsized
    puts [format "clock tree: %s, %.3f ns of sink slew, %s to %s" [$net getName] $worst $master \
      [$stronger getName]]
  }
}
puts "clock tree: $upsized leaf buffers upsized and $split nets relieved of registers for sink slew"
detailed_placement

read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# SRAM clock arrival against the registers' mean, a report only
set report_failed [catch {
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival clk_core $corner]
    foreach iterm $::sram_clock_pins {
      set pin [get_pins "[[$iterm getInst] getName]/clk0"]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core $corner]
      puts [format "clock tree: %s %s/clk0 at %.3f ns, register mean %.3f ns" $corner \
        [[$iterm getInst] getName] [sta::time_sta_ui $arrival] $mean]
    }
  }
} message]
if {$report_failed} {
  puts "clock tree: no SRAM arrival report ($message)"
}

repair_timing_helper
detailed_placement
check_placement -verbose

# Figures
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
