# Antenna repair after global routing, with margin for the SRAM inputs

# Diode names, each that lies on a macro's keep-out or off the row grid
proc misplaced_diodes {} {
  set block [ord::get_db_block]
  set halo [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match ANTENNA_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set off [expr {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
                   ([$box yMin] - [$core yMin]) % $row_height != 0}]
    foreach macro $macros {
      lassign $macro left bottom right top
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        set off 1
      }
    }
    if {$off} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc remove_instances {names} {
  foreach name $names {
    odb::dbInst_destroy [[ord::get_db_block] findInst $name]
  }
  puts "antenna repair: [llength $names] diodes removed"
}

# A diode that the legalizer can't place stops repair_antennas (DPL-0036) before the diode nets
# are rerouted. Diodes left on a macro or off the rows are then removed, the rest legalized (or
# removed too, if that still fails) and every net routed again, so the database stays
# consistent. Nets whose diode was removed are left to check_antennas and sign-off.
if {[catch {repair_antennas -iterations 5 -ratio_margin 30} message]} {
  puts "antenna repair stopped: $message"
  remove_instances [misplaced_diodes]
  if {[catch {detailed_placement} message]} {
    puts "antenna repair: legalization failed again ($message)"
    set diodes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match ANTENNA_* [$inst getName]]} {
        lappend diodes [$inst getName]
      }
    }
    remove_instances $diodes
    detailed_placement
  }
  global_route -congestion_iterations 30 -verbose
}

# The diodes load nets that repair_design had already judged. They are judged again on the
# extracted wires in the ECO stage (flow/eco_repair.tcl), because repair_design here stopped
# with EST-0104 after the fallback's global route.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Figures at global-route parasitics
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
