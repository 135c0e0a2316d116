# Every register becomes its scan twin; scan_en and the chains are joined after placement

source $::env(FLOW_DIR)/objects.tcl

set block [ord::get_db_block]
set swapped 0

# Held nets (see kept_nets.tcl) are released. Their registers are replaced here and join a
# scan chain after placement, which gives them a reader, and the dead-logic removal has run.
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d)$} $master_name -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  # A held register is released, and its scan twin is not held.
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  # The register keeps its name, so equivalence matches it to the RTL.
  set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_$drive]
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

puts "scan swap: $swapped registers"
