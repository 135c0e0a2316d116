# Spare cells on a placed or later database: openroad -exit scripts/check_spares.tcl
# Environment: DATABASE (the .odb), FLOW_DIR (flow/)

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# The driving pin of a net, looking back through buffers and delay cells that repair may add
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $depth]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none "" $depth]
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]} {
      return [list pin $driver $depth]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $depth]
}

# Scan data loads of a net, looking forward through buffers and delay cells
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {__se?dfxtp_} $master_name] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$inst getName]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master_name]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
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

# Spares by the names that flow/spares.tcl gives them, spare_KIND_INDEX
set kit {nand2 nor2 inv mux2 sedfxtp}
set spares {}
set misfits 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  set family [expr {$kind eq "tie" ? "conb" : $kind}]
  if {![regexp "^sky130_fd_sc_hd__${family}_\\d+\$" $master_name]} {
    puts "  [$inst getName] is a $master_name"
    incr misfits
  }
  dict lappend spares $kind $inst
}
set counts {}
foreach kind [list tie {*}$kit diode] {
  lappend counts "$kind [expr {[dict exists $spares $kind] ? [llength [dict get $spares $kind]] : 0}]"
}
verdict [expr {[dict size $spares] > 0 && $misfits == 0}] "spares found: [join $counts {, }]; $misfits of another cell"
if {![dict size $spares]} {
  puts "spare check: $failures failed"
  exit 1
}

# Share of the standard-cell area, which counts logic, scan, clock, repair, tap and spare
# cells and leaves out fill and decap
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![regexp {__(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
set spare_area 0.0
dict for {kind insts} $spares {
  foreach inst $insts {
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
  }
}
set share [expr {100.0 * $spare_area / $cell_area}]
verdict [expr {$share >= 2.0 && $share <= 4.0}] [format "spare area %.0f um2 is %.2f%% of %.0f um2 standard cells, bounds 2 to 4%%" \
  $spare_area $share $cell_area]

# Rows where a spare can stand: every row less the SRAM keep-outs and any blockage.
# A piece of row belongs to the square that holds its lower edge, as a spare belongs to the
# square that holds its origin.
set obstacles {}
dict for {label inst} [sram_instances] {
  lassign [instance_box $inst] left bottom right top
  lappend obstacles [list [expr {$left - $::macro_keepout}] [expr {$bottom - $::macro_keepout}] \
    [expr {$right + $::macro_keepout}] [expr {$top + $::macro_keepout}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [um [$box yMin]]
  set row_top [um [$box yMax]]
  set free [list [list [um [$box xMin]] [um [$box xMax]]]]
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$bottom >= $row_top || $top <= $row_bottom} {
      continue
    }
    set remaining {}
    foreach span $free {
      lassign $span span_left span_right
      set cut_left [expr {min($span_right, $left)}]
      set cut_right [expr {max($span_left, $right)}]
      if {$cut_left > $span_left} {
        lappend remaining [list $span_left $cut_left]
      }
      if {$cut_right < $span_right} {
        lappend remaining [list $cut_right $span_right]
      }
    }
    set free $remaining
  }
  foreach span $free {
    lappend pieces [list {*}$span $row_bottom]
  }
}

# Squares of 100 um from the core's south-west corner. The squares cut short by the north
# and east core edges are judged like whole ones, because they are the only squares over
# those rows and joining them to a neighbour would let kits lie up to 163 um apart.
# A square counts once it holds a piece of row long enough for the scan flop and a site on
# either side (16.1 um). Slivers shorter than that, left by a keep-out just past a square's
# edge, can't hold the kit and are counted apart.
set square 100.0
set shortest_piece 16.1
lassign [core_box] core_left core_bottom core_right core_top
set row_squares {}
set sliver_squares {}
foreach piece $pieces {
  lassign $piece left right bottom
  set row [expr {int(floor(($bottom - $core_bottom) / $square))}]
  for {set column [expr {int(floor(($left - $core_left) / $square))}]} \
      {$core_left + $column * $square < $right} {incr column} {
    set square_left [expr {$core_left + $column * $square}]
    set length [expr {min($right, $square_left + $square) - max($left, $square_left)}]
    if {$length >= $shortest_piece} {
      dict set row_squares "$column $row" 1
    } else {
      dict set sliver_squares "$column $row" 1
    }
  }
}
foreach key [dict keys $row_squares] {
  dict unset sliver_squares $key
}
puts "  [dict size $sliver_squares] squares hold only pieces of row under $shortest_piece um and are not judged"
set held {}
dict for {kind insts} $spares {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(floor(([um $x] - $core_left) / $square))}]
    set row [expr {int(floor(([um $y] - $core_bottom) / $square))}]
    dict set held "$column $row" $kind 1
  }
}
set short 0
foreach key [lsort -dictionary [dict keys $row_squares]] {
  lassign $key column row
  set missing {}
  foreach kind $kit {
    if {![dict exists $held $key $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    puts [format "  square (%d, %d) at %.1f, %.1f um lacks %s" $column $row \
      [expr {$core_left + $column * $square}] [expr {$core_bottom + $row * $square}] [join $missing {, }]]
    incr short
  }
}
verdict [expr {$short == 0}] "[expr {[dict size $row_squares] - $short}] of [dict size $row_squares] squares of rows hold\
  a nand2, nor2, inv, mux2 and sedfxtp spare"

# Ties, dont_touch and the flops' data inputs
set untied 0
set untouchable 0
foreach kind [list tie {*}$kit diode] {
  if {![dict exists $spares $kind]} {
    continue
  }
  foreach inst [dict get $spares $kind] {
    if {$kind ne "sedfxtp" && ![$inst isDoNotTouch]} {
      puts "  [$inst getName] is not dont_touch"
      incr untouchable
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getName] in {CLK SCD SCE}} {
        continue
      }
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__conb_* [[[$driver getInst] getMaster] getName]]} {
        puts "  [$inst getName]/[$mterm getName] is not on a tie cell"
        incr untied
      }
    }
  }
}
verdict [expr {$untied == 0}] "$untied spare inputs off a tie cell (gate inputs, diodes, flop D and DE)"

# Orientation of the row
# A spare that is not oriented as its row has its supply pins on the wrong rails.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set misoriented 0
set spare_count 0
dict for {kind insts} $spares {
  foreach inst $insts {
    incr spare_count
    set bottom [[$inst getBBox] yMin]
    if {![dict exists $row_orients $bottom] || [dict get $row_orients $bottom] ne [$inst getOrient]} {
      incr misoriented
    }
  }
}
verdict [expr {$misoriented == 0}] "$misoriented of $spare_count spares off a row or not oriented as their row"
verdict [expr {$untouchable == 0}] "$untouchable spare gates or ties without dont_touch"

# Spare flops: ungated clock and scan chain. Once the tree is built, a flop left on the root
# net is outside the balanced tree, so it fails too.
set tree_built 0
foreach iterm [[port_net clk_core] getITerms] {
  if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
set off_clock 0
set off_chain 0
set flops [expr {[dict exists $spares sedfxtp] ? [dict get $spares sedfxtp] : {}}]
foreach flop $flops {
  set name [$flop getName]
  set clock [$flop findITerm CLK]
  lassign [source_through_buffers [$clock getNet]] type source depth
  if {$type eq "pin"} {
    puts "  $name clock comes from [[$source getInst] getName] ([[[$source getInst] getMaster] getName])"
    incr off_clock
  } elseif {$source ne "clk_core" || ($tree_built && $depth == 0)} {
    puts "  $name clock is on '$source' after $depth buffers"
    incr off_clock
  }

  lassign [source_through_buffers [[$flop findITerm SCD] getNet]] type source
  set scan_in [expr {$type eq "port" && [string match scan_in* $source]}]
  set after_flop [expr {$type eq "pin" && [[$source getMTerm] getName] eq "Q" &&
    [regexp {__se?dfxtp_} [[[$source getInst] getMaster] getName]]}]
  set output [[$flop findITerm Q] getNet]
  set loads [expr {$output eq "NULL" ? {} : [scan_loads $output]}]
  if {!($scan_in || $after_flop) || [llength $loads] != 1} {
    set from [expr {$type eq "pin" ? "[[$source getInst] getName]/[[$source getMTerm] getName]" : $source}]
    puts "  $name is not on a chain (scan data from '$from', [llength $loads] scan loads)"
    incr off_chain
  }
}
verdict [expr {[llength $flops] > 0 && $off_clock == 0}] \
  "$off_clock of [llength $flops] spare flops off the ungated clock tree of clk_core"
verdict [expr {[llength $flops] > 0 && $off_chain == 0}] "$off_chain of [llength $flops] spare flops off a scan chain"

puts "spare check: $failures failed"
if {$failures} {
  exit 1
}
