# Clock insertion delay, skew and SRAM clock offset at one corner: openroad -exit scripts/clock_report.tcl
# Environment: DATABASE (4_cts or later), FLOW_DIR (flow/), SDC, CORNER (its name), LIBERTY (that
# corner's files), SPEF (optional; without it parasitics are estimated with FLOW_HOME's layer RC)

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from [file tail $::env(SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

# Register latencies, each midway between its early and late arrival under the derates. The
# mean is the one that the port budgets count from (at_mean_arrival in the SDC), so the SRAM
# offsets below are against the same reference.
lassign [::clock_arrival::measure clk_core] clock pins means
set latencies {}
dict for {pin corners} $pins {
  lappend latencies [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set registers [llength $latencies]
verdict [expr {$registers > 0}] "insertion delay measured at $registers register clock pins"
if {!$registers} {
  puts "clock report: $failures failed"
  exit 1
}
set minimum [tcl::mathfunc::min {*}$latencies]
set maximum [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / $registers}]
set skew [expr {$maximum - $minimum}]

# SRAM clock pins against the register mean. The sign-off's port rule for a design with macros
# allows 3% of the period or 500 ps, whichever is larger. At 13.227 ns the 3% is 397 ps, so
# 500 ps binds.
set period [sta::time_sta_ui [[sta::find_clock clk_core] period]]
set bound [expr {max(0.03 * $period, 0.5)}]
set srams [sram_instances]
set rows {}
set timed 0
foreach {label master pattern orient} $::sram_plan {
  set inst [dict get $srams $label]
  set pin [get_pins "[$inst getName]/clk0"]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival clk_core]} {
    verdict 0 "$label clk0 has no arrival of clk_core"
    continue
  }
  incr timed
  set latency [sta::time_sta_ui [lindex [dict values [dict get $arrival clk_core]] 0]]
  set offset [expr {$latency - $mean}]
  lappend rows [list $label $latency $offset]
  verdict [expr {abs($offset) <= $bound}] [format "%s clk0 at %.3f ns, %+.3f ns from the register mean, bound %.3f ns" \
    $label $latency $offset $bound]
}
verdict [expr {$timed == [dict size $srams]}] "$timed of [dict size $srams] SRAM clk0 pins timed"

# SRAM read data hold
# dout0 holds the read data only up to some time after the rising edge of clk0 that follows
# the read, and the capture flops take it at that same edge. The kit's Liberty has no arc for
# this, so the timer credits the path with half a period. We check it here instead. clk0's
# early arrival, plus the macro's output hold, plus the early delay from dout0 to D must cover
# the capture flop's late clock arrival less the common path's pessimism, its library hold and
# the hold uncertainty. The kit does not give the output hold, so we take 0.30 ns at every
# corner, under the 0.34 ns that scripts/sram_output_hold finds for the fastest macro at ff.
set output_hold 0.30
set sdc_text [read [set stream [open $::env(SDC)]]][close $stream]
if {![regexp {set_clock_uncertainty -hold ([0-9.]+)} $sdc_text -> hold_uncertainty]} {
  verdict 0 "hold uncertainty not found in $::env(SDC)"
  set hold_uncertainty 0.0
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Rising clk_core at a clock pin, early (min) or late (max); empty if none
proc clock_arrival {pin side} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq "clk_core" && [lindex $key 2] eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  return ""
}

# Early data arrival at a pin, the later of its rise and fall
proc data_arrival {pin} {
  set latest ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
    set earliest ""
    while {[$paths has_next]} {
      set time [[$paths next] arrival]
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
    $paths finish
    if {$earliest ne "" && ($latest eq "" || $earliest > $latest)} {
      set latest $earliest
    }
  }
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

# Clock pins from a sink up to the port, each the output of a buffer or gate
proc clock_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lappend drivers $driver
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      error "no clock input on [$inst getName]"
    }
    set net [$input getNet]
  }
  return $drivers
}

# Flops whose D is reached from a pin through gates alone: the SRAM pin buffer, wire buffers
# and the enable mux, which synthesis may build from NAND and OAI gates
proc capture_flops {iterm} {
  set flops {}
  set queue [list [list [$iterm getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[regexp {__s?e?dfxtp_} [$master getName]]} {
        if {[[$sink getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      } elseif {![$master isBlock] && $depth < 30} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

set hold_rows {}
foreach {label master pattern orient} $::sram_plan {
  set inst [dict get $srams $label]
  set clock_pin [$inst findITerm clk0]
  set clock_early [clock_arrival [iterm_pin $clock_pin] min]
  set clock_path [clock_drivers $clock_pin]
  set worst ""
  set pairs 0
  set problems {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match dout0* $name] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getITerms]] < 2} {
      continue
    }
    set flops [capture_flops $iterm]
    if {![llength $flops]} {
      lappend problems "$name reaches no flop"
      continue
    }
    set output_pin [iterm_pin $iterm]
    set output_arrival [data_arrival $output_pin]
    foreach flop $flops {
      set ends [find_timing_paths -from $output_pin -to [get_pins "[$flop getName]/D"] -path_delay min]
      set sink [$flop findITerm CLK]
      set sink_late [clock_arrival [iterm_pin $sink] max]
      if {![llength $ends] || $output_arrival eq "" || $clock_early eq "" || $sink_late eq ""} {
        lappend problems "$name to [$flop getName] not timed"
        continue
      }
      set end [lindex $ends 0]
      set wire [expr {[sta::time_sta_ui [$end data_arrival_time]] - $output_arrival}]
      set library_hold [sta::time_sta_ui [$end margin]]
      set credit 0.0
      foreach driver [clock_drivers $sink] {
        if {$driver in $clock_path} {
          set common [iterm_pin $driver]
          set credit [expr {[clock_arrival $common max] - [clock_arrival $common min]}]
          break
        }
      }
      set lag [expr {$sink_late - $credit - $clock_early}]
      set slack [expr {$output_hold + $wire - $lag - $library_hold - $hold_uncertainty}]
      incr pairs
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $lag $wire $library_hold "$name to [$flop getName]"]
      }
    }
  }
  foreach problem $problems {
    verdict 0 "$label read data hold: $problem"
  }
  if {$worst eq ""} {
    verdict 0 "$label read data hold: no dout0 path timed"
    continue
  }
  lassign $worst slack lag wire library_hold path
  lappend hold_rows [list $label $slack]
  verdict [expr {$slack >= 0.0}] [format \
    "%s read data hold: %d paths, worst %s: lag %.3f, wire %.3f, hold %.3f, slack %+.3f ns on an output hold of %.3f ns" \
    $label $pairs $path $lag $wire $library_hold $slack $output_hold]
}

# Summary
puts ""
puts "clk_core at $::env(CORNER), func mode, parasitics $parasitics, SRAMs on their typical Liberty"
puts "[string repeat = 34]  [string repeat = 9]"
puts [format "%-34s  %9s" "Quantity" "Value"]
puts "[string repeat = 34]  [string repeat = 9]"
puts [format "%-34s  %9d" "Register clock pins" $registers]
puts [format "%-34s  %9.3f" "Insertion delay min (ns)" $minimum]
puts [format "%-34s  %9.3f" "Insertion delay mean (ns)" $mean]
puts [format "%-34s  %9.3f" "Insertion delay max (ns)" $maximum]
puts [format "%-34s  %9.3f" "Skew over all registers (ns)" $skew]
foreach row $rows {
  lassign $row label latency offset
  puts [format "%-34s  %+9.3f" "SRAM $label clk0 from the mean (ns)" $offset]
}
puts [format "%-34s  %9.3f" "SRAM offset bound (ns)" $bound]
foreach row $hold_rows {
  lassign $row label slack
  puts [format "%-34s  %+9.3f" "SRAM $label read hold slack (ns)" $slack]
}
puts "[string repeat = 34]  [string repeat = 9]"

puts "clock report: $failures failed"
if {$failures} {
  exit 1
}
