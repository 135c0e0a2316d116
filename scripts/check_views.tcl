# Reads the abstract LEF and the Liberty models back: openroad -exit scripts/check_views.tcl
# Environment: VIEW_DIR, CORNERS, TECH_LEF, FLOW_DIR (flow/)

source $::env(FLOW_DIR)/plan.tcl

set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# LEF
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_DIR)/channel_estimator.lef
set master [[ord::get_db] findMaster channel_estimator]
verdict [expr {$master ne "NULL"}] "LEF macro channel_estimator"
set width [um [$master getWidth]]
set height [um [$master getHeight]]
verdict [expr {[$master getType] eq "BLOCK"}] [format "class %s, %.2f x %.2f um" [$master getType] $width $height]

# Signal pins by edge, each in the documented order
set west {}
set south {}
set inputs {}
set outputs {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $mterm
    continue
  }
  if {[$mterm getIoType] eq "OUTPUT"} {
    lappend outputs $name
  } else {
    lappend inputs $name
  }
  set boxes [lmap mpin [$mterm getMPins] {lindex [$mpin getGeometry] 0}]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set place "[format %.3f [um [$box xMin]]], [format %.3f [um [$box yMin]]] on $layer"
  if {[llength $boxes] != 1} {
    verdict 0 "$name has [llength $boxes] pin shapes"
  } elseif {[$box xMin] == 0 && $layer eq $::west_pin_layer} {
    lappend west [list [$box yMin] $name]
  } elseif {[$box yMin] == 0 && $layer eq $::south_pin_layer} {
    lappend south [list [$box xMin] $name]
  } else {
    verdict 0 "$name at $place, on neither the west nor the south edge"
  }
}
set west_order [lmap pin [lsort -integer -index 0 $west] {lindex $pin 1}]
set south_order [lmap pin [lsort -integer -index 0 $south] {lindex $pin 1}]
set planned_west {}
foreach {group pins} $::west_pin_groups {
  lappend planned_west {*}$pins
}
verdict [expr {$west_order eq $planned_west}] "[llength $west_order] west pins on $::west_pin_layer, south to north as planned"
verdict [expr {$south_order eq $::south_pin_order}] "[llength $south_order] south pins on $::south_pin_layer, west to east as planned"
if {$west_order ne $planned_west} {
  foreach found $west_order planned $planned_west {
    if {$found ne $planned} {
      puts "     first west difference: $found where the plan has $planned"
      break
    }
  }
}

# Supply pins: horizontal met5 straps only
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name]} {
    verdict 0 "supply pin $name"
    continue
  }
  set mterm [dict get $supplies $name]
  set straps 0
  set other 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met5" && [$box getDX] > [$box getDY]} {
        incr straps
      } else {
        incr other
      }
    }
  }
  verdict [expr {[$mterm getSigType] eq $use && $straps > 0 && $other == 0}] \
    "$name [$mterm getSigType], $straps met5 straps, $other other shapes"
}

# Obstructions: li1 to met4 over the whole die less the pin clearances, nothing on met5
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {![dict exists $covered $layer]} {
    dict set covered $layer 0.0
  }
  dict set covered $layer [expr {[dict get $covered $layer] + [um [$box getDX]] * [um [$box getDY]]}]
}
set die_area [expr {$width * $height}]
foreach layer {li1 met1 met2 met3 met4} {
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / $die_area : 0.0}]
  verdict [expr {$share > 0.999 && $share <= 1.0}] [format "obstruction on %s covers %.4f%% of the die" $layer [expr {100 * $share}]]
}
verdict [expr {![dict exists $covered met5]}] "no obstruction on met5"

# Liberty: every input but the clock has setup and hold, every output a clock-to-output arc
set clock clk_core
foreach corner $::env(CORNERS) {
  set library channel_estimator_$corner
  read_liberty $::env(VIEW_DIR)/$library.lib
  set cell [get_lib_cells -quiet $library/channel_estimator]
  if {$cell eq ""} {
    verdict 0 "$library has no cell channel_estimator"
    continue
  }
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    dict lappend arcs [$arc_set role] [[$arc_set to] name]
  }
  set checked [lsearch -all -inline -not -exact $inputs $clock]
  foreach {role expected} [list setup $checked hold $checked "Reg Clk to Q" $outputs] {
    set found [expr {[dict exists $arcs $role] ? [lsort [dict get $arcs $role]] : {}}]
    verdict [expr {$found eq [lsort $expected]}] "$library: $role on [llength $found] of [llength $expected] pins"
  }
  foreach role {"min clock tree path" "max clock tree path"} {
    verdict [dict exists $arcs $role] "$library: $role on $clock"
  }
}

puts "check_views: $failures failures"
if {$failures > 0} {
  exit 1
}
