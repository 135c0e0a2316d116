# The cell pin under each li1 sliver: DATABASE=ODB SLIVERS=FILE openroad scripts/sliver_pins.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set stream [open $::env(SLIVERS)]
gets $stream header
if {![regexp {^li1_slivers: [0-9]+$} $header]} {
  error "sliver_pins: $::env(SLIVERS) does not start with the sliver count"
}

while {[gets $stream line] >= 0} {
  lassign $line left bottom right top
  set x [expr {round(($left + $right) / 2 * 1000)}]
  set y [expr {round(($bottom + $top) / 2 * 1000)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] ||
        [regexp {fill|decap|tap} $master]} {
      continue
    }

    # nearest signal pin of the cell
    set nearest ""
    set best ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set distance [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $x) + abs(([$pin yMin] + [$pin yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest "[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
    lappend found "[$inst getName] ([string map {sky130_fd_sc_hd__ {}} $master]) $nearest"
  }
  puts [format "%.3f %.3f, %.0f nm wide: %s" $left $bottom [expr {($right - $left) * 1000}] \
    [expr {[llength $found] ? [join $found {; }] : "no cell"}]]
}
close $stream
