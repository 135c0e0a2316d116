# Queries for the objects that the flow places and checks

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_sram {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Label to instance, for every SRAM of the plan
proc sram_instances {} {
  set instances {}
  foreach {label master pattern orient} $::sram_plan {
    dict set instances $label [find_sram $master $pattern]
  }
  return $instances
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc port_net {name} {
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?dfxtp_\d$} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}
