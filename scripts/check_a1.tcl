# A1's respin targets against A0: openroad -exit scripts/check_a1.tcl
# Environment: BASE (A0's final .odb), REVISED (A1's final .odb)

set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "check_a1: [expr {$::failures ? "FAIL, $::failures failing" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

proc read_block {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    verdict 0 "database: $variable is not set or not readable"
    finish
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env($variable)
  puts "$variable: $::env($variable)"
  return [[$db getChip] getBlock]
}

set base [read_block BASE]
set revised [read_block REVISED]

# Net identity
# A pin keeps its connection only if its net has the same name and the same driver in both
# databases, so a renamed net, a new net or a net driven from elsewhere counts as a change.
proc net_identity {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return "[$net getName] from [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "[$net getName] from port [$bterm getName]"
    }
  }
  return "[$net getName] undriven"
}

foreach {label block} [list A0 $base A1 $revised] {
  foreach net [$block getNets] {
    set identity($label,[$net getName]) [net_identity $net]
  }
}

proc pin_identity {label iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return $::identity($label,[[$iterm getNet] getName])
}

# Changed pins
# Supply pins are left out, since global_connect puts every cell on the same rails.
set changed {}
foreach inst [$revised getInsts] {
  set old [$base findInst [$inst getName]]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set was [expr {$old eq "NULL" ? "" : [pin_identity A0 [$old findITerm [$mterm getName]]]}]
    if {[pin_identity A1 $iterm] ne $was} {
      dict lappend changed [$inst getName] [$mterm getName]
    }
  }
}

# Cells of the change
# A spare is an A0 instance named spare_KIND_INDEX with the same master in both. It is used
# when a pin other than its scan pins changed, because the neighbour of a flop that takes
# over a kept net only sees its scan data moved. A tie whose HI output a change takes counts
# like any other spare.
set scan_pins {SCD SCE}
set used {}
set rewired_inputs 0
set rewired_cells 0
set released {}
set foreign {}
dict for {name pins} $changed {
  set inst [$revised findInst $name]
  set old [$base findInst $name]
  set master [[$inst getMaster] getName]
  if {$old eq "NULL"} {
    lappend foreign "$name ($master) is not in A0"
    continue
  }
  if {[regexp {^spare_([a-z0-9]+)_\d+$} $name -> kind]} {
    if {[[$old getMaster] getName] ne $master} {
      lappend foreign "$name is a $master, in A0 a [[$old getMaster] getName]"
      continue
    }
    if {[llength [lmap pin $pins {if {$pin in $scan_pins} continue; set pin}]] == 0} {
      continue
    }
    dict set used $name $kind
    continue
  }
  incr rewired_cells
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq "NULL"} {
        lappend released "$name/$pin"
      } else {
        lappend foreign "$name/$pin ($master) drives [pin_identity A1 $iterm], in A0 '[pin_identity A0 [$old findITerm $pin]]'"
      }
    } else {
      incr rewired_inputs
    }
  }
}
foreach line [lrange $foreign 0 19] {
  puts "  $line"
}
foreach name $released {
  puts "  $name left open, in A0 on [[[[$base findInst [file dirname $name]] findITerm [file tail $name]] getNet] getName]"
}
verdict [expr {[dict size $used] > 0 && [llength $foreign] == 0}] "spares: used [dict size $used], A0 cells with\
  inputs moved $rewired_cells ($rewired_inputs pins), A0 outputs left open [llength $released],\
  other cells on changed nets [llength $foreign]"

# Groups of used spares
# Two used spares belong together when one drives a functional input of the other. A spare
# with no output, such as a diode, joins the used spares that share its nets. A group's unit
# is named by the A0 nets that its outputs take over, or that the A0 inputs it now drives
# were on.
set neighbours {}
set units {}
dict for {name kind} $used {
  dict set neighbours $name {}
  dict set units $name {}
}
dict for {name kind} $used {
  set inst [$revised findInst $name]
  set outputs [lmap iterm [$inst getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}]
  set nets {}
  foreach iterm [expr {[llength $outputs] ? $outputs : [$inst getITerms]}] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  foreach net $nets {
    if {[llength $outputs] && [$base findNet [$net getName]] ne "NULL" && [regexp {^(u_[a-z_]+)\.} [$net getName] -> unit]} {
      dict lappend units $name $unit
    }
    foreach load [$net getITerms] {
      set other [[$load getInst] getName]
      set pin [[$load getMTerm] getName]
      if {$other eq $name || $pin in $scan_pins} {
        continue
      }
      if {[dict exists $used $other]} {
        dict lappend neighbours $name $other
        dict lappend neighbours $other $name
      } elseif {[llength $outputs] && ![$load isOutputSignal] && [dict exists $changed $other] &&
                $pin in [dict get $changed $other]} {
        set was [[[$base findInst $other] findITerm $pin] getNet]
        if {$was ne "NULL" && [regexp {^(u_[a-z_]+)\.} [$was getName] -> unit]} {
          dict lappend units $name $unit
        }
        # A register that keeps its RTL name gives its unit too (the slot_drop register
        # whose D pin change a takes over sits on a net with a generated name).
        if {[regexp {^(u_[a-z_]+)\.} $other -> unit]} {
          dict lappend units $name $unit
        }
      }
    }
  }
}

set change_units {a u_delay_tracker b u_packet_decoder}
set counts {a {} b {}}
set unattributed 0
set seen {}
dict for {start kind} $used {
  if {[dict exists $seen $start]} {
    continue
  }
  set group [list $start]
  dict set seen $start 1
  for {set i 0} {$i < [llength $group]} {incr i} {
    foreach other [dict get $neighbours [lindex $group $i]] {
      if {![dict exists $seen $other]} {
        dict set seen $other 1
        lappend group $other
      }
    }
  }
  set reached [lsort -unique [concat {*}[lmap name $group {dict get $units $name}]]]
  set changes [dict keys [dict filter $change_units script {change unit} {expr {$unit in $reached}}]]
  set kinds [lmap name $group {dict get $used $name}]
  puts "  group of [llength $group] ([join [lsort $kinds] {, }]) from $start enters [expr {[llength $reached] ? [join $reached {, }] : "no unit"}]"
  if {[llength $changes] == 1} {
    dict lappend counts [lindex $changes 0] {*}$kinds
  } else {
    incr unattributed [llength $group]
  }
}
verdict [expr {[dict size $used] > 0 && $unattributed == 0}] "attribution: [expr {[dict size $used] - $unattributed}] of\
  [dict size $used] used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone"

set sizes {}
set sizes_ok 1
dict for {change kinds} $counts {
  set tally {}
  foreach kind $kinds {
    dict incr tally $kind
  }
  lappend sizes "change $change [llength $kinds] ([join [lmap {kind count} $tally {list $count $kind}] {, }])"
  if {[llength $kinds] == 0 || [llength $kinds] >= 30} {
    set sizes_ok 0
  }
}
verdict $sizes_ok "size: [join $sizes {, }], each must be 1 to 29, ties and diodes included"

# Used spare flops
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "nothing"
}

proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [$inst getName]
    } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# A leaf is a net driven by a clock buffer or clock gate that also clocks A0 registers
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

set flops [lmap name [dict keys $used] {if {![[[$base findInst $name] getMaster] isSequential]} continue; set name}]
set off_leaf 0
set off_chain 0
foreach name $flops {
  set old [$base findInst $name]
  set inst [$revised findInst $name]

  set clock [clock_pin $inst]
  set was [pin_identity A0 [clock_pin $old]]
  set now [pin_identity A1 $clock]
  set registers 0
  set driver_master ""
  if {$now ne "" && $was ne ""} {
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set driver_master [[[$driver getInst] getMaster] getName]
    }
    foreach iterm [[[clock_pin $old] getNet] getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$other getMaster] isSequential] &&
          ![regexp {^spare_} [$other getName]]} {
        incr registers
      }
    }
  }
  if {$now eq "" || $now ne $was || $registers == 0 ||
      ![regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|s?dlclkp)_\d+$} $driver_master]} {
    puts "  $name clock on '$now' ($driver_master), in A0 on '$was' with $registers registers"
    incr off_leaf
  }

  set chain {}
  foreach {label cell} [list A0 $old A1 $inst] {
    set predecessor [source_through_buffers [[$cell findITerm SCD] getNet]]
    set enable [pin_identity $label [$cell findITerm SCE]]
    set successors [scan_loads [[$cell findITerm Q] getNet]]
    lappend chain [list $predecessor $enable $successors]
  }
  lassign $chain was now
  lassign $now predecessor enable successors
  set on_chain [expr {([string match "port scan_in*" $predecessor] ||
    [regexp {/Q sky130_fd_sc_hd__se?dfxtp_\d+$} $predecessor]) && [llength $successors] == 1}]
  if {$now ne $was || !$on_chain} {
    puts "  $name scan data from '$predecessor', enable '$enable', next '[join $successors {, }]';\
      in A0 '[lindex $was 0]', '[lindex $was 1]', '[join [lindex $was 2] {, }]'"
    incr off_chain
  }
}
verdict [expr {[llength $flops] > 0 && $off_leaf == 0}] "clock: $off_leaf of [llength $flops] used spare flops off\
  their A0 clock leaf"
verdict [expr {[llength $flops] > 0 && $off_chain == 0}] "scan: $off_chain of [llength $flops] used spare flops\
  off their A0 place in a scan chain"

finish
