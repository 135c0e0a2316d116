# Abstract LEF of the final layout

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The stock writer already gives the signal pins where the pin script put them and the met5
# straps as the VDD and VSS pins. Its -bloat_occupied_layers obstruction covers every layer
# up to met5 to the edge, though, which hides the pins and the straps from the router at the
# top. We keep its pins and replace the obstruction: li1 to met4 are covered over the die,
# with one routing pitch cleared around each signal pin on its own layer, and met5 is left
# free for the chip grid.
set stock $::env(LEF).stock
write_abstract_lef -bloat_occupied_layers $stock

proc box_um {box} {
  lassign $box x0 y0 x1 y1
  return [format "%.3f %.3f %.3f %.3f" [expr {double($x0) / $::units}] [expr {double($y0) / $::units}] \
    [expr {double($x1) / $::units}] [expr {double($y1) / $::units}]]
}

# Cleared areas on each layer
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set holes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      dict lappend holes [$layer getName] [list \
        [expr {max([$box xMin] - $pitch, [lindex $die_box 0])}] [expr {max([$box yMin] - $pitch, [lindex $die_box 1])}] \
        [expr {min([$box xMax] + $pitch, [lindex $die_box 2])}] [expr {min([$box yMax] + $pitch, [lindex $die_box 3])}]]
    }
  }
}

# The die less the cleared areas, as rectangles. Horizontal bands between the hole edges are
# cut into the spans between holes, and a span that continues the one below it grows it.
proc cover {die_box holes} {
  lassign $die_box left bottom right top
  set levels [list $bottom $top]
  foreach hole $holes {
    lappend levels [lindex $hole 1] [lindex $hole 3]
  }
  set levels [lsort -integer -unique $levels]
  set open {}
  set rects {}
  foreach y0 [lrange $levels 0 end-1] y1 [lrange $levels 1 end] {
    set cuts {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $y0 && [lindex $hole 3] >= $y1} {
        lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set spans {}
    set x $left
    foreach cut [lsort -integer -index 0 $cuts] {
      if {[lindex $cut 0] > $x} {
        lappend spans [list $x [lindex $cut 0]]
      }
      set x [expr {max($x, [lindex $cut 1])}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }
    set next {}
    foreach span $spans {
      if {[dict exists $open $span]} {
        dict set next $span [dict get $open $span]
        dict unset open $span
      } else {
        dict set next $span $y0
      }
    }
    dict for {span start} $open {
      lappend rects [list [lindex $span 0] $start [lindex $span 1] $y0]
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $rects
}

set obstruction "  OBS\n"
foreach name {li1 met1 met2 met3 met4} {
  append obstruction "    LAYER $name ;\n"
  set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
  foreach rect [cover $die_box $layer_holes] {
    append obstruction "      RECT [box_um $rect] ;\n"
  }
}
append obstruction "  END\n"

set file [open $stock]
set text [read $file]
close $file
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
  error "no obstruction section in $stock"
}
set file [open $::env(LEF) w]
puts -nonewline $file $text
close $file
file delete $stock
