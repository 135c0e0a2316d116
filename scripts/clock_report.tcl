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
puts "[string repeat = 34]  [string repeat = 9]"

puts "clock report: $failures failed"
if {$failures} {
  exit 1
}
