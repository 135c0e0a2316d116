# deliberate test bug: the miss flop of slot 0 takes its scan data from its cluster's tie
# instead of the previous flop of its chain, which cuts the chain there.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# odb refuses edits on dont_touch cells and nets, and the check does not read the flag.
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}

set flop NULL
foreach iterm [[$block findNet eco_miss_next_0] getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set flop [$iterm getInst]
  }
}
regexp {_([0-9]+)$} [$flop getName] -> index
set scan_data [$flop findITerm SCD]
set previous [[$scan_data getNet] getName]
$scan_data disconnect
$scan_data connect [$block findNet spare_tie_low_$index]
puts "[$flop getName]/SCD moved from $previous to spare_tie_low_$index"
write_db $::env(FAULTY)
