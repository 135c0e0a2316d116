# Guides of the nets that an ECO routes again
# On run 41 the detailed router stopped in GuideProcessor::genGuides (signal 6, an index out of
# range) on the guides that the incremental global route gave some of the post-route ECO's 60
# nets, in the ECO's session and in a fresh one alike, and with those nets' guides removed it
# went on. Each unrouted signal net of that stage therefore gets plain guides in place of the
# global route's: one gcell on li1 over each pin, and the gcells of the net's pin box on met1 to
# met4. The antenna and slew rounds keep the global route's guides, because with box guides for
# their 200 or so nets the router ended its 30 iterations at about 900 violations.

proc gcell_span {lines low_value high_value} {
  set low [lindex $lines 0]
  set high [lindex $lines end]
  foreach line $lines {
    if {$line <= $low_value} {
      set low $line
    }
  }
  foreach line [lreverse $lines] {
    if {$line > $high_value} {
      set high $line
    }
  }
  return [list $low $high]
}

proc box_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set li1 [$tech findLayer li1]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      lassign [gcell_span $grid_x $x $x] gx1 gx2
      lassign [gcell_span $grid_y $y $y] gy1 gy2
      odb::dbGuide_create $net $li1 $li1 [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0
    }
    set xs [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]
    set ys [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]
    lassign [gcell_span $grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] gx1 gx2
    lassign [gcell_span $grid_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] gy1 gy2
    foreach name {met1 met2 met3 met4} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $gx1 $gy1 $gx2 $gy2] 0
    }
    incr nets
  }
  puts "guides: box guides for $nets unrouted nets"
}
