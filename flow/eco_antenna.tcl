# Antennas on the routed wires of the ECO, then fillers
# repair_antennas crashes on this routed database (signal 11 in setDiodeLoc, on run 10's
# detailed route and after the ECO's), so a diode goes beside each violating gate pin here,
# and its net is routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_routed.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/route.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_count 0

proc route_details {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1
}

# Violating gate pins from a check_antennas report: {net inst pin ...}
proc violating_pins {report} {
  set found {}
  set net ""
  set pin ""
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
      set pin [list $net $inst_name $pin_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $found} {
      lappend found $pin
    }
  }
  close $stream
  return $found
}

proc block_units {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

# A diode beside the gate: at a cell's origin, or just outside a macro's keep-out facing
# the pin. The legalizer then finds it a site.
proc diode_site {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set macro [$inst getBBox]
  set gap [expr {6 * [block_units]}]
  set distances [list \
    [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top \
    [expr {$x - [$macro xMin]}] left [expr {[$macro xMax] - $x}] right]
  set side [lindex [lsort -stride 2 -integer -index 0 $distances] 1]
  switch $side {
    bottom { return [list $x [expr {[$macro yMin] - $gap - 2720}]] }
    top { return [list $x [expr {[$macro yMax] + $gap}]] }
    left { return [list [expr {[$macro xMin] - $gap - 2000}] $y] }
    right { return [list [expr {[$macro xMax] + $gap}] $y] }
  }
}

# A buffer whose input is still over the ratio with a diode is swapped to buf_6, whose
# input gate is three times that of buf_2. On run 15 the 7 nets left after two rounds all
# ended at buffer inputs, up to 60% over with their diodes.
set larger_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4}
set diode_pins {}
set swapped 0

# Three rounds at most, since each costs a detailed route of the whole block. Run 15 took
# 197 nets to 14 and then to 7 in two.
for {set round 1} {$round <= 3} {incr round} {
  set report $::env(REPORTS_DIR)/5_4_eco_antennas_$round.log
  set violations [check_antennas -report_file $report]
  puts "eco: antenna round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }

  global_route -start_incremental
  set nets {}
  set diodes {}
  foreach {entry} [violating_pins $report] {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      puts "eco: no $net_name or $inst_name in the database"
      continue
    }
    if {$net ni $nets} {
      lappend nets $net
    }
    set master_name [[$inst getMaster] getName]
    if {"$inst_name/$pin_name" in $diode_pins && $master_name in $small_buffers && ![$inst isDoNotTouch]} {
      $inst swapMaster $larger_buffer
      $inst setPlacementStatus PLACED
      lappend diodes $inst
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && [$other getSigType] eq "SIGNAL" && $other ni $nets} {
          lappend nets $other
        }
      }
      incr swapped
      puts "eco: $inst_name from $master_name to buf_6"
      continue
    }
    set diode [odb::dbInst_create $block $diode_master eco_diode_$diode_count]
    incr diode_count
    [$diode findITerm DIODE] connect $net
    $diode setLocation {*}[diode_site [$inst findITerm $pin_name]]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    lappend diode_pins "$inst_name/$pin_name"
  }

  # Only the diodes and swapped buffers are legalized, so every other wire stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $diodes} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $diodes] diodes and swapped buffers on [llength $nets] nets"

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_antenna_$round.rpt
  route_details
}
set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
puts "eco: $violations nets over the antenna ratio at the end, $diode_count diodes added, $swapped buffers swapped"

# Fillers, and supply pins of every cell added, with the spares released, as global_connect
# skips dont_touch cells
filler_placement $::env(FILL_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
