# deliberate test bug: a new nand2, not one of A0's spares, stands in for the first nand2 of
# change b, and the spare goes back to its cluster's tie.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# odb refuses edits on dont_touch cells and nets, and the check does not read the flag.
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}

set late_start [$block findNet eco_late_start_n]
set spare [[$late_start getFirstOutput] getInst]
set gate [odb::dbInst_create $block [$spare getMaster] eco_late_gate]
$gate setOrient [$spare getOrient]
$gate setLocation {*}[$spare getLocation]
$gate setPlacementStatus PLACED

regexp {_([0-9]+)$} [$spare getName] -> index
set tie [$block findNet spare_tie_low_$index]
foreach iterm [$spare getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
    [$gate findITerm $pin] connect $late_start
  } elseif {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $tie
    [$gate findITerm $pin] connect $net
  }
}
puts "[$gate getName] ([[$gate getMaster] getName]) drives eco_late_start_n in place of [$spare getName]"
write_db $::env(FAULTY)
