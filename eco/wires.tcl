# Wires of the A1 respin, edited through odb's wire encoding

# Decoding and encoding
# The router writes every segment and via as a path of its own, so junctions and shorts do
# not occur. write_wire stops on either.
proc wire_ops {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last -1
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        set last [$decoder getJunctionId]
        lappend ops [list point $last {*}[lrange [$decoder getPoint] 0 1]]
      } $::odb::dbWireDecoder_POINT_EXT {
        set last [$decoder getJunctionId]
        lappend ops [list point_ext $last {*}[lrange [$decoder getPoint_ext] 0 2]]
      } $::odb::dbWireDecoder_TECH_VIA {
        set last [$decoder getJunctionId]
        lappend ops [list tech_via $last [$decoder getTechVia]]
      } $::odb::dbWireDecoder_VIA {
        set last [$decoder getJunctionId]
        lappend ops [list via $last [$decoder getVia]]
      } $::odb::dbWireDecoder_RECT {
        # The decoder gives a patch's offsets only through reference arguments, so they are
        # read from the wire's opcodes after the last point.
        set index [expr {$last + 1}]
        while {$index < [$wire length] && ([$wire getOpcode $index] & 31) != 14} {
          incr index
        }
        if {$index + 3 >= [$wire length]} {
          error "wire_ops: patch after opcode $last not found"
        }
        lappend ops [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        set last [expr {$index + 3}]
      } $::odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } default {
        error "wire_ops: opcode $opcode not handled"
      }
  }
  $decoder -delete
  return $ops
}

proc write_wire {net ops} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    switch -- [lindex $op 0] {
      path {
        $encoder newPath [lindex $op 1] [lindex $op 2]
      }
      point {
        $encoder addPoint [lindex $op 2] [lindex $op 3]
      }
      point_ext {
        $encoder addPoint [lindex $op 2] [lindex $op 3] [lindex $op 4]
      }
      tech_via {
        $encoder addTechVia [lindex $op 2]
      }
      via {
        $encoder addVia [lindex $op 2]
      }
      rect {
        $encoder addRect {*}[lrange $op 1 4]
      }
      iterm {
        $encoder addITerm [lindex $op 1]
      }
      bterm {
        $encoder addBTerm [lindex $op 1]
      }
      default {
        error "write_wire: [lindex $op 0] not handled on [$net getName]"
      }
    }
  }
  $encoder end
  $encoder -delete
}

# Vias on cell pins
proc via_li1_box {via} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "via [$via getName] has no li1 shape"
}

proc inside_pin {iterm x y via} {
  lassign [via_li1_box $via] vx1 vy1 vx2 vy2
  foreach rect [pin_rects $iterm] {
    lassign $rect left bottom right top
    if {$x + $vx1 >= $left && $x + $vx2 <= $right && $y + $vy1 >= $bottom && $y + $vy2 <= $top} {
      return 1
    }
  }
  return 0
}

proc nearest_inside {iterm x y via} {
  lassign [via_li1_box $via] vx1 vy1 vx2 vy2
  set best {}
  foreach rect [pin_rects $iterm] {
    lassign $rect left bottom right top
    set low_x [expr {$left - $vx1}]
    set high_x [expr {$right - $vx2}]
    set low_y [expr {$bottom - $vy1}]
    set high_y [expr {$top - $vy2}]
    if {$low_x > $high_x || $low_y > $high_y} {
      continue
    }
    set new_x [expr {min(max($x, $low_x), $high_x)}]
    set new_y [expr {min(max($y, $low_y), $high_y)}]
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list $new_x $new_y $distance]
    }
  }
  return $best
}

proc pin_at {iterms x y} {
  foreach iterm $iterms {
    foreach rect [pin_rects $iterm] {
      lassign $rect left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        return $iterm
      }
    }
  }
  return NULL
}

# Moves the pin vias of one net. A pin that had a via reaching past it in A0 gets its via
# back at that place. Any other via that reaches past its pin moves just inside it. Each
# move adds a met1 jog from where the router put the via. Returns the number moved.
proc move_pin_vias {net} {
  set met1 [[ord::get_db_tech] findLayer met1]
  set ops [wire_ops [$net getWire]]
  set result {}
  set jogs {}
  set moved 0
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set next [lindex $ops [expr {$index + 1}]]
    set after [lindex $ops [expr {$index + 2}]]
    if {[lindex $op 0] eq "path" && [[lindex $op 1] getName] eq "li1" && [lindex $next 0] eq "point"
        && [lindex $after 0] eq "tech_via" && [string match L1M1* [[lindex $after 2] getName]]} {
      lassign $next - - x y
      set via [lindex $after 2]
      set iterm [pin_at [$net getITerms] $x $y]
      set place {}
      if {$iterm ne "NULL" && [dict exists $::a0_places [$iterm getId]]} {
        set best {}
        foreach target [dict get $::a0_places [$iterm getId]] {
          lassign $target target_x target_y
          set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $target_x $target_y $distance]
          }
        }
        dict set ::a0_covered "[lindex $best 0],[lindex $best 1]" 1
        if {[lindex $best 2] > 0} {
          set place $best
        }
      } elseif {$iterm ne "NULL" && ![inside_pin $iterm $x $y $via]} {
        set place [nearest_inside $iterm $x $y $via]
        if {$place eq ""} {
          error "A1: no place inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName] for its via"
        }
      }
      if {$place ne ""} {
        lassign $place new_x new_y
        lappend result $op [list point - $new_x $new_y] $after
        lappend jogs [list path $met1 ROUTED] [list point - $x $y]
        if {$new_x != $x} {
          lappend jogs [list point - $new_x $y]
        }
        if {$new_y != $y} {
          lappend jogs [list point - $new_x $new_y]
        }
        incr moved
        incr index 2
        continue
      }
    }
    lappend result $op
  }
  if {$moved} {
    write_wire $net [concat $result $jogs]
  }
  return $moved
}

# A pin's li1 shapes in the block's coordinates
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x0 [$origin xMin]
  set y0 [$origin yMin]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "A1: [$inst getName] has orientation $orient"
  }
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} {
        continue
      }
      set xs [list [$box xMin] [$box xMax]]
      set ys [list [$box yMin] [$box yMax]]
      if {$orient in {MY R180}} {
        set xs [list [expr {$width - [$box xMax]}] [expr {$width - [$box xMin]}]]
      }
      if {$orient in {MX R180}} {
        set ys [list [expr {$height - [$box yMax]}] [expr {$height - [$box yMin]}]]
      }
      lappend rects [list [expr {$x0 + [lindex $xs 0]}] [expr {$y0 + [lindex $ys 0]}] \
        [expr {$x0 + [lindex $xs 1]}] [expr {$y0 + [lindex $ys 1]}]]
    }
  }
  return $rects
}

# The L1M1 vias of a net's wire: x, y and the via
proc pin_vias {net} {
  set found {}
  set ops [wire_ops [$net getWire]]
  set count [llength $ops]
  for {set index 0} {$index + 2 < $count} {incr index} {
    set op [lindex $ops $index]
    set next [lindex $ops [expr {$index + 1}]]
    set after [lindex $ops [expr {$index + 2}]]
    if {[lindex $op 0] eq "path" && [lindex $next 0] eq "point" && [lindex $after 0] eq "tech_via"
        && [string match L1M1* [[lindex $after 2] getName]]} {
      lappend found [list [lindex $next 2] [lindex $next 3] [lindex $after 2]]
    }
  }
  return $found
}
