# deliberate test bug: a free spare nor2 is left reading a kept net of each unit, with its
# output on a net of its own that nothing reads, as an unfinished edit would leave it.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# odb refuses edits on dont_touch cells and nets, and the check does not read the flag.
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}

set spare NULL
foreach inst [$block getInsts] {
  if {[regexp {^spare_nor2_[0-9]+$} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    set spare $inst
    break
  }
}
if {$spare eq "NULL"} {
  error "no free spare nor2"
}
foreach {pin net} {A u_delay_tracker.tracker_update B u_packet_decoder.pilot_start} {
  [$spare findITerm $pin] disconnect
  [$spare findITerm $pin] connect [$block findNet $net]
}
[$spare findITerm Y] connect [odb::dbNet_create $block eco_stray_term]
puts "[$spare getName] reads tracker_update and pilot_start and drives eco_stray_term"
write_db $::env(FAULTY)
