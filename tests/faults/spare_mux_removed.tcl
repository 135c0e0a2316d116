# deliberate test bug: the spare muxes of one 100 um square are deleted, so that square's
# spare kit has no 2:1 mux.

set database ""
foreach stage {6_final 5_route 4_cts 3_place} {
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

proc square_of {inst} {
  lassign [$inst getLocation] x y
  set core [[ord::get_db_block] getCoreArea]
  set square [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [list [expr {($x - [$core xMin]) / $square}] [expr {($y - [$core yMin]) / $square}]]
}

set target [square_of [$block findInst spare_mux2_0]]
foreach inst [$block getInsts] {
  if {[string match spare_mux2_* [$inst getName]] && [square_of $inst] eq $target} {
    puts "[$inst getName] deleted from square ([join $target {, }])"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_db $database
