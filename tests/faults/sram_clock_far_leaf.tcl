# deliberate test bug: the clock pin of SRAM PH0 is moved to the register leaf of the clock
# tree that lies farthest from it, across the block.

set database ""
foreach stage {6_final 5_route 4_cts} {
  set database build/flow/results/sky130hd/channel_estimator/base/$stage.odb
  if {[file exists $database]} {
    break
  }
}
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
read_db $database
set block [ord::get_db_block]

set sram NULL
foreach inst [$block getInsts] {
  if {[string match u_phasor_table?u_macro_0 [$inst getName]]} {
    set sram $inst
  }
}
set clock [$sram findITerm clk0]
set box [$clock getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# Leaf nets: driven by a clock buffer and clocking a register
set farthest NULL
set distance 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] leaf_x leaf_y
  if {abs($leaf_x - $x) + abs($leaf_y - $y) > $distance} {
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set farthest $net
  }
}
$clock disconnect
$clock connect $farthest
puts "[$sram getName]/clk0 moved to [$farthest getName], [expr {$distance / 1000.0}] um from its buffer"
write_db $database
