# Every SRAM input pin with its net and the distance from its face to the die edge
# Environment: DATABASE (the .odb), FLOW_DIR (flow/), REPORT (the table to write)

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

read_db $::env(DATABASE)

# A pin facing the die edge needs room outside the macro for its tie or signal route.
set minimum_room 5.0

lassign [die_box] die_left die_bottom die_right die_top
set report [open $::env(REPORT) w]
puts $report [format "%-4s %-28s %-10s %-4s %8s  %s" label instance pin face room net]
set floating 0
set cramped 0
set pins 0
dict for {label inst} [sram_instances] {
  lassign [instance_box $inst] left bottom right top
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set sides [list W [expr {$x0 - $left}] E [expr {$right - $x1}] S [expr {$y0 - $bottom}] N [expr {$top - $y1}]]
    set face [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    set room [dict get [list W [expr {$left - $die_left}] E [expr {$die_right - $right}] \
      S [expr {$bottom - $die_bottom}] N [expr {$die_top - $top}]] $face]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
    puts $report [format "%-4s %-28s %-10s %-4s %8.2f  %s" $label [$inst getName] [$mterm getName] $face $room $net_name]
    incr pins
    if {$net eq "NULL"} {
      incr floating
    }
    if {$room < $minimum_room} {
      incr cramped
    }
  }
}
close $report

puts "macro inputs: $pins pins, $floating unconnected, $cramped with under $minimum_room um to the die edge"
if {$floating || $cramped} {
  exit 1
}
