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
foreach iterm $::sram_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock tree: %s/clk0 on %s, %.0f um from its buffer" [[$iterm getInst] getName] \
    [$best getName] [um $best_distance]]
}

# The SDC is read again once the tree exists, so that at_mean_arrival gives each port
# budget a reference pin at the mean arrival.
set ::clock_tree_built 1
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
