# Floorplan and scan targets on a placed database: openroad -exit scripts/check_floorplan.tcl
# Environment: DATABASE (the .odb), FLOW_DIR (flow/), CONFIG (flow/config.mk)

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# A cell centred on a channel's edge line is half outside it, as at a channel's mouth.
proc strictly_inside {point box} {
  lassign $point x y
  lassign $box left bottom right top
  return [expr {$x > $left && $x < $right && $y > $bottom && $y < $top}]
}

lassign [core_box] core_left core_bottom core_right core_top
set core [core_box]

# Outline: the plan's size, long edge west, near 3:2
set width [expr {$core_right - $core_left}]
set height [expr {$core_top - $core_bottom}]
verdict [expr {abs($width - $::core_width) < 0.01 && abs($height - $::core_height) < 0.01}] \
  [format "core %.2f x %.2f um, plan %.2f x %.2f" $width $height $::core_width $::core_height]
verdict [expr {$height / $width >= 1.4 && $height / $width <= 1.7}] \
  [format "core height over width %.3f, long edge west" [expr {$height / $width}]]

# Macros: orientation, status, flush edges and the routing-grid offset of their top edges
set srams [sram_instances]
set keepouts {}
foreach {label master pattern orient} $::sram_plan {
  set inst [dict get $srams $label]
  set box [instance_box $inst]
  lassign $box left bottom right top
  verdict [expr {[$inst getOrient] eq $orient}] "$label [$inst getName] orientation [$inst getOrient], plan $orient"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$label fixed ([$inst getPlacementStatus])"
  verdict [expr {$left >= $core_left && $bottom >= $core_bottom && $right <= $core_right + 0.01 && $top <= $core_top + 0.01}] \
    "$label inside the core"
  set offset [expr {fmod($top, $::gcell_pitch)}]
  verdict [expr {abs($offset - $::macro_top_offset) <= 0.1}] [format "%s top edge %.2f, %.2f above the %.1f um grid" \
    $label $top $offset $::gcell_pitch]
  dict set boxes $label $box
  lappend keepouts [list [expr {$left - $::macro_keepout}] [expr {$bottom - $::macro_keepout}] \
    [expr {$right + $::macro_keepout}] [expr {$top + $::macro_keepout}]]
}
foreach label {PH0 PH1 PH2} {
  verdict [expr {abs([lindex [dict get $boxes $label] 3] - $core_top) < 0.1}] "$label flush with the core's north edge"
}
foreach label {DL0 DL1 DL2} {
  verdict [expr {[lindex [dict get $boxes $label] 1] - $core_bottom < $::gcell_pitch}] "$label against the core's south edge"
}
foreach label {PH2 DL2 PI PR HW} {
  verdict [expr {abs([lindex [dict get $boxes $label] 2] - $core_right) < 0.1}] "$label flush with the core's east edge"
}

# Channels: 40 um between row macros, east channels below PI, PR and HW
foreach {west east} {PH0 PH1 PH1 PH2 DL0 DL1 DL1 DL2} {
  set gap [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
  verdict [expr {abs($gap - $::row_channel) < 0.1}] [format "channel %s-%s %.2f um" $west $east $gap]
}
foreach {upper lower} {PI PR PR HW HW DL2} {
  set gap [expr {[lindex [dict get $boxes $upper] 1] - [lindex [dict get $boxes $lower] 3]}]
  set needed [dict get $::east_channel $upper]
  verdict [expr {$gap >= $needed}] [format "channel below %s %.2f um, at least %.0f" $upper $gap $needed]
}
set gap [expr {[lindex [dict get $boxes PH2] 1] - [lindex [dict get $boxes PI] 3]}]
verdict [expr {$gap >= $::north_channel_minimum}] [format "channel above PI %.2f um" $gap]

# The row channels and the east channels, from the macros' places, hold only buffers,
# inverters, delay cells, taps, spares, diodes and the tie cells of the idle port-1 pins
# that face them. Their soft blockages serve global placement only and are gone by now.
set channels {}
foreach {west east} {PH0 PH1 PH1 PH2 DL0 DL1 DL1 DL2} {
  lassign [dict get $boxes $west] - bottom left top
  lassign [dict get $boxes $east] right
  lappend channels [list $left $bottom $right $top]
}
foreach {lower upper} {HW PR PR PI PI PH2} {
  lassign [dict get $boxes $lower] - - - bottom
  lassign [dict get $boxes $upper] - top
  set left [lindex [dict get $boxes [expr {$upper eq "PH2" ? $lower : $upper}]] 0]
  lappend channels [list $left $bottom $core_right $top]
}
lassign [dict get $boxes DL2] - - - south_top
lassign [dict get $boxes HW] window_left window_bottom
lappend channels [list $window_left $south_top $core_right $window_bottom]
verdict [expr {[llength $channels] == 8}] "[llength $channels] channels found from the macros"
set intruders 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER" || [regexp {__(fill|decap)_} [$master getName]]} {
    continue
  }
  set box [instance_box $inst]
  set cell_area [expr {$cell_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  set centre [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  foreach channel $channels {
    if {[strictly_inside $centre $channel] && ![string match spare_* [$inst getName]] &&
        ![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate|dlymetal|tapvpwrvgnd|conb|diode)} [$master getName]]} {
      puts "  [$inst getName] ([$master getName]) in a channel"
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders logic cells in the channels"
# The keep-out has no rows, so legalized cells stay out of it.
set rows_in_keepout 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  foreach keepout $keepouts {
    if {[overlap $row_box $keepout] > 0.01} {
      incr rows_in_keepout
    }
  }
}
verdict [expr {$rows_in_keepout == 0}] "$rows_in_keepout rows inside an SRAM keep-out of $::macro_keepout um"

# Utilization as the plan defines it: standard cells over the core less SRAMs and keep-outs.
# Fill and decap cells, which come after detailed routing, are not counted.
# Before clock tree and repair the figure sits some points under the 45% target.
set minimum_utilization 35.0
set maximum_utilization 50.0
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
foreach keepout $keepouts {
  set free_area [expr {$free_area - [overlap $keepout $core]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
verdict [expr {$utilization >= $minimum_utilization && $utilization <= $maximum_utilization}] \
  [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2), bounds %.0f to %.0f%%" \
  $utilization $cell_area $free_area $minimum_utilization $maximum_utilization]

# Pins: sides, layers and the documented order
lassign [die_box] die_left die_bottom die_right die_top
set listed {}
set previous -1e9
set band_bottom [lindex [dict get $boxes DL0] 3]
set band_top [lindex [dict get $boxes PH0] 1]
set west_ok 1
foreach {group pins} $::west_pin_groups {
  foreach pin $pins {
    lappend listed $pin
    set bpin [lindex [[find_port $pin] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[um [$box xMin]] != $die_left || [[$box getTechLayer] getName] ne $::west_pin_layer ||
        $y <= $previous || $y < $band_bottom || $y > $band_top} {
      puts "  $pin at ([um [$box xMin]], $y) on [[$box getTechLayer] getName] is out of place"
      set west_ok 0
    }
    set previous $y
  }
}
verdict $west_ok "west pins on $::west_pin_layer in the middle band, south to north in the documented order"
set previous -1e9
set south_ok 1
set corridor_right [lindex [dict get $boxes DL0] 0]
foreach pin $::south_pin_order {
  lappend listed $pin
  set box [lindex [[lindex [[find_port $pin] getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[um [$box yMin]] != $die_bottom || [[$box getTechLayer] getName] ne $::south_pin_layer ||
      $x <= $previous || $x > $corridor_right} {
    puts "  $pin at ($x, [um [$box yMin]]) on [[$box getTechLayer] getName] is out of place"
    set south_ok 0
  }
  set previous $x
}
verdict $south_ok "south pins on $::south_pin_layer in the corridor, west to east in the documented order"
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend unlisted [$bterm getName]
  }
}
verdict [expr {[llength $unlisted] == 0}] "every signal port is in the documented order ([llength $unlisted] not)"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    verdict [expr {[lsort -unique $layers] eq "met5"}] "[$bterm getName] pins on [lsort -unique $layers]"
  }
}

# Routing layers in the flow settings
set config [open $::env(CONFIG)]
set settings [read $config]
close $config
foreach {name value} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 MIN_CLK_ROUTING_LAYER met3} {
  verdict [regexp -line "^export $name = $value\$" $settings] "$name = $value in the flow settings"
}
set signal_wires_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      if {[[$decoder getLayer] getName] eq "met5"} {
        incr signal_wires_above
      }
    }
  }
}
verdict [expr {$signal_wires_above == 0}] "$signal_wires_above signal wire shapes on met5"

# Scan: every register a scan flop, eight chains balanced to one flop
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df|dl[xr])\w*_\d+$} [[$inst getMaster] getName]]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] "$plain registers without scan"

# Loads of a net, looking through buffers and delay cells that repair may have added
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__se?dfxtp_} $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $master_name]} {
      foreach iterm_out [$inst getITerms] {
        if {[$iterm_out isOutputSignal] && [$iterm_out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$iterm_out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set lengths {}
set stitched {}
set chains_ok 1
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set net [[find_port "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [lsearch -all -inline -not [scan_loads $net] "scan_in*"]
    if {[llength $loads] != 1} {
      puts "  chain $chain: [llength $loads] scan loads after $length flops"
      set chains_ok 0
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    dict set stitched [$next getName] $chain
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "  chain $chain ends at '$end'"
    set chains_ok 0
  }
  lappend lengths $length
}
set flops [scan_flops]
verdict $chains_ok "$::scan_chains chains from scan_in to scan_out of the same index"
verdict [expr {[dict size $stitched] == [llength $flops]}] "[dict size $stitched] of [llength $flops] scan flops on a chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest - $shortest <= 1}] "chain lengths $lengths"
# The port that drives a net, looking back through buffers. Placement repair strings up to ten
# buffers on the scan enable's long port net, so the depth limit only stops a loop.
proc source_port {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {__(buf|bufbuf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set unenabled 0
foreach flop $flops {
  if {[source_port [[$flop findITerm SCE] getNet]] ne "scan_en"} {
    incr unenabled
  }
}
verdict [expr {$unenabled == 0}] "$unenabled scan flops whose scan enable does not come from scan_en"

puts "floorplan check: $failures failed"
if {$failures} {
  exit 1
}
