# deliberate test bug: two free spare inverters in series carry eco_miss_enable_0 to one of
# its miss flops, which takes change a from 28 to 30 spare cells.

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
if {[llength $inverters] < 2} {
  error "fewer than two free spare inverters"
}
lassign $inverters first second

set enable [$block findNet eco_miss_enable_0]
set flop NULL
foreach iterm [$enable getITerms] {
  if {[[$iterm getMTerm] getName] eq "DE"} {
    set flop [$iterm getInst]
  }
}
set inverted [odb::dbNet_create $block eco_miss_enable_0_n]
set restored [odb::dbNet_create $block eco_miss_enable_0_again]
foreach {inst input output} [list $first $enable $inverted $second $inverted $restored] {
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}
[$flop findITerm DE] disconnect
[$flop findITerm DE] connect $restored
puts "[$first getName] and [$second getName] carry eco_miss_enable_0 to [$flop getName]/DE"
write_db $::env(FAULTY)
