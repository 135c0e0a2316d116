# Database as text for the layout pictures and the cell counts: openroad -exit scripts/layout_dump.tcl
# Environment: DATABASE, OUTPUT, and ROUTES (a file of net names) to write only those nets'
# routed segments

read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(OUTPUT) w]

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $::scale}] [expr {[$box yMin] / $::scale}] \
    [expr {[$box xMax] / $::scale}] [expr {[$box yMax] / $::scale}]]
}

# Routed segments of the named nets
# Each path restarts the segments, and a via leaves the point where it is.
if {[info exists ::env(ROUTES)]} {
  set names [open $::env(ROUTES)]
  set missing 0
  foreach name [split [string trim [read $names]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "no routed net $name"
      incr missing
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
        set last {}
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last} {
          lassign $last x0 y0
          lassign $point x1 y1
          puts $output [format "wire %s %.3f %.3f %.3f %.3f" $name [expr {$x0 / $scale}] [expr {$y0 / $scale}] \
            [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
        }
        set last $point
      }
    }
  }
  close $names
  close $output
  exit [expr {$missing > 0}]
}

puts $output "die [box_um [$block getDieArea]]"
puts $output "core [box_um [$block getCoreArea]]"

# Instances
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $output "inst [$inst getName] [$master getName] [$master getType] [box_um [$inst getBBox]]"
}

# Ports, one line per pin shape
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $output "port [$bterm getName] [$bterm getSigType] [box_um $box]"
    }
  }
}

# Signal nets and their pins, drivers marked with >
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set mark [expr {[$iterm isOutputSignal] ? ">" : ""}]
    lappend pins "$mark[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    set mark [expr {[$bterm getIoType] eq "INPUT" ? ">" : ""}]
    lappend pins "${mark}port/[$bterm getName]"
  }
  puts $output "net [$net getName] [join [lsort $pins]]"
}

close $output
