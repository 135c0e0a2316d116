# Antennas that diodes could not clear: a buffer beside the gate
# On met3 and met4 a diode_2 raises the allowed ratio only a little (run 23: a second diode
# took the limit at a spare flop's SCD from 6,460 to 6,634 against 9,756). A buf_6 beside the
# gate takes the long wire on its own larger input instead, and a short net reaches the gate.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_slew.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/route.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]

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

set report $::env(REPORTS_DIR)/5_6_antennas_before.log
set violations [check_antennas -report_file $report]
puts "antenna: $violations nets over the ratio before"

if {$violations > 0} {
  remove_fillers
  global_route -start_incremental
  set buffers {}
  set nets {}
  foreach entry [violating_pins $report] {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set index [llength $buffers]
    set buffer [odb::dbInst_create $block $buffer_master antenna_buffer_$index]
    set gate_net [odb::dbNet_create $block antenna_net_$index]
    set held {}
    foreach object [list $inst $net] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    $iterm disconnect
    $iterm connect $gate_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $gate_net
    foreach object $held {
      $object setDoNotTouch 1
    }
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    lappend nets $net $gate_net
    puts "antenna: $inst_name/$pin_name takes $net_name through antenna_buffer_$index"
  }

  # Only the new buffers are legalized, so every other wire stays valid.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna_gate.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_antenna_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -or_seed $::env(OR_SEED) -verbose 1
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/5_6_antennas.log]
  puts "antenna: $violations nets over the ratio after [llength $buffers] buffers"
}

# Fillers, and supply pins of the new buffers, with the spares released, as global_connect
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

orfs_write_db $::env(RESULTS_DIR)/5_6_antenna.odb
