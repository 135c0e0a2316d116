# deliberate test bug: eight free spare inverters in series carry eco_miss_next_0 to its miss
# flop, which takes change a from 26 spare cells (diodes left out) to 34 or more.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# odb refuses edits on dont_touch cells and nets, and the check does not read the flag.
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}

set inverters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_inv_[0-9]+$} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend inverters $inst
  }
}
if {[llength $inverters] < 8} {
  error "fewer than eight free spare inverters"
}

set next [$block findNet eco_miss_next_0]
if {$next eq "NULL"} {
  error "no net eco_miss_next_0"
}
set flop NULL
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set flop [$iterm getInst]
  }
}
if {$flop eq "NULL"} {
  error "eco_miss_next_0 reaches no D pin"
}
set input $next
foreach inst [lrange $inverters 0 7] index {0 1 2 3 4 5 6 7} {
  set output [odb::dbNet_create $block eco_miss_next_0_fault_$index]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set input $output
}
[$flop findITerm D] disconnect
[$flop findITerm D] connect $input
puts "eight spare inverters carry eco_miss_next_0 to [$flop getName]/D"
write_db $::env(FAULTY)
