# deliberate test bug: the clock pin of SRAM PH0 is taken off its leaf of the clock tree and
# hung on the root net that the clk_core port drives, as if the tree builder had left the
# macro out. Its clock then arrives about one insertion delay early against the registers.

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
if {$sram eq "NULL"} {
  puts "sram_clock_at_root: no SRAM PH0 in $database"
  exit 1
}
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  puts "sram_clock_at_root: no port clk_core in $database"
  exit 1
}
set root [$port getNet]
set clock [$sram findITerm clk0]
set leaf [[$clock getNet] getName]
$clock disconnect
$clock connect $root
puts "[$sram getName]/clk0 moved from $leaf to the root net [$root getName]"
write_db $database
