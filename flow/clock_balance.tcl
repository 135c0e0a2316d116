# Branch balancing after the tree
# The tree builder gives each clock gate a subtree of its own and balances it against the
# free registers in whole delay buffers, on its own estimate of the subtrees. Run 25's final
# layout had the free registers 0.26 ns after the register mean at ss and the delay tracker's
# branch 0.26 ns before it, a register skew of 0.81 ns. Each round here times every branch
# and moves the one furthest from the register mean by one buffer: a late group of branches
# loses a delay buffer that only it hangs from, and an early gated branch gets a clkbuf_16
# ahead of its gate. A move is made only where it brings the branch nearer the mean, with
# the mean's own shift counted.

set balance_corner [lindex $::env(CORNERS) 0]
set balance_rounds 24

# Delay of one clkbuf_16 driving one gate, at ss on placement estimates
set balance_insert_delay 0.20

proc is_clock_buffer {inst} {
  return [regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {__sdlclkp_\d+$} [[$inst getMaster] getName]]
}

# Branch of every register clock pin: the clock gate nearest above it, or free. For each
# clock buffer on the way up, the branches and the number of registers below it.
proc clock_branches {corner} {
  lassign [::clock_arrival::measure clk_core] clock pins means
  set branches {}
  set below {}
  set counts {}
  dict for {pin corners} $pins {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set arrival [sta::time_sta_ui [dict get $corners $corner]]
    set branch free
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_clock_gate $inst]} {
        if {$branch eq "free"} {
          set branch [$inst getName]
        }
        set net [[$inst findITerm CLK] getNet]
      } elseif {[is_clock_buffer $inst]} {
        lappend buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }

    # Buffers between a gate and its registers belong to the gate's branch, so they are
    # filed only once the walk has reached the gate or the root.
    foreach name $buffers {
      dict set below $name $branch 1
      dict incr counts $name
    }
    dict lappend branches $branch $arrival
  }
  return [list $branches $below $counts]
}

# A delay buffer drives one pin, and all registers of its branches lie below it. A buffer
# that this step put in is never taken out again, because its insertion was judged with a
# fixed delay and its removal would be judged with the measured one, and the two can undo
# each other in every round. A buffer above every register moves no branch against another.
proc removable {inst branches below counts total} {
  set name [$inst getName]
  if {[string match clock_balance_buffer_* $name] || $name eq "clock_root_buffer"} {
    return 0
  }
  if {[dict get $counts $name] == $total} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  set sinks 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$sinks != 1} {
    return 0
  }
  set registers 0
  foreach branch [dict keys [dict get $below [$inst getName]]] {
    incr registers [llength [dict get $branches $branch]]
  }
  return [expr {$registers == [dict get $counts [$inst getName]]}]
}

proc buffer_delay {inst corner} {
  set times {}
  foreach pin {A X} {
    set vertex [lindex [[get_pins "[$inst getName]/$pin"] vertices] 0]
    lappend times [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]
  }
  return [sta::time_sta_ui [expr {[lindex $times 1] - [lindex $times 0]}]]
}

proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc delay_gate {gate serial} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set input [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] \
    clock_balance_buffer_$serial]
  set output [odb::dbNet_create $block clock_balance_net_$serial]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  global_connect
}

set block [ord::get_db_block]
set removed 0
set inserted 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [clock_branches $balance_corner] branches below counts
  set all {}
  dict for {branch arrivals} $branches {
    lappend all {*}$arrivals
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets {}
  dict for {branch arrivals} $branches {
    dict set offsets $branch [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
  }
  if {$round == 0} {
    puts [format "clock balance: register mean %.3f ns at %s, skew %.3f ns" $mean $balance_corner \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    dict for {branch offset} $offsets {
      puts [format "clock balance: %-56s %5d registers, %+.3f ns" $branch \
        [llength [dict get $branches $branch]] $offset]
    }
  }

  # The latest group of branches that a delay buffer serves alone, by the mean offset of its
  # registers. Taking the buffer out moves them by its delay and the register mean by their
  # share of it. Run 35 judged a group by its earliest branch, and left the eight lanes that
  # share one delay chain 0.17 to 0.27 ns late at sign-off because lane 7 was 0.07 ns late.
  set best_late ""
  set best_late_offset 0.0
  foreach name [lsort [dict keys $below]] {
    set inst [$block findInst $name]
    if {![removable $inst $branches $below $counts [llength $all]]} {
      continue
    }
    set sum 0.0
    foreach branch [dict keys [dict get $below $name]] {
      set sum [expr {$sum + [dict get $offsets $branch] * [llength [dict get $branches $branch]]}]
    }
    set offset [expr {$sum / [dict get $counts $name]}]
    set share [expr {double([dict get $counts $name]) / [llength $all]}]
    set step [expr {[buffer_delay $inst $balance_corner] * (1.0 - $share)}]
    if {$offset > $step / 2 && $offset > $best_late_offset} {
      set best_late $inst
      set best_late_offset $offset
    }
  }

  # The earliest gated branch
  set best_early ""
  set best_early_offset 0.0
  foreach branch [lsort [dict keys $offsets]] {
    set offset [dict get $offsets $branch]
    set share [expr {double([llength [dict get $branches $branch]]) / [llength $all]}]
    set step [expr {$balance_insert_delay * (1.0 - $share)}]
    if {$branch ne "free" && -$offset > $step / 2 && $offset < $best_early_offset} {
      set best_early $branch
      set best_early_offset $offset
    }
  }

  if {$best_late eq "" && $best_early eq ""} {
    break
  }
  if {$best_late ne "" && ($best_early eq "" || $best_late_offset >= -$best_early_offset)} {
    puts [format "clock balance: round %d, %s removed, %s at %+.3f ns" $round [$best_late getName] \
      [join [dict keys [dict get $below [$best_late getName]]] ", "] $best_late_offset]
    remove_delay_buffer $best_late
    incr removed
  } else {
    puts [format "clock balance: round %d, clkbuf_16 ahead of %s at %+.3f ns" $round $best_early \
      $best_early_offset]
    delay_gate [$block findInst $best_early] $inserted
    incr inserted
  }
}

estimate_parasitics -placement
lassign [clock_branches $balance_corner] branches below counts
set all {}
dict for {branch arrivals} $branches {
  lappend all {*}$arrivals
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
dict for {branch arrivals} $branches {
  puts [format "clock balance: %-56s %5d registers, %+.3f ns" $branch [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]]
}
puts [format "clock balance: %d delay buffers removed, %d inserted, register mean %.3f ns, skew %.3f ns" \
  $removed $inserted $mean [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
