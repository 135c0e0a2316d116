# deliberate test bug: the late-pilot flag's spare flop is clocked from the root net of
# clk_core instead of its leaf of the clock tree.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# odb refuses edits on dont_touch cells and nets, and the check does not read the flag.
foreach object [concat [$block getInsts] [$block getNets]] {
  $object setDoNotTouch 0
}

set flop [[[$block findNet u_packet_decoder.sticky_status_bit] getFirstOutput] getInst]
set root [[$block findBTerm clk_core] getNet]
set clock [$flop findITerm CLK]
set leaf [[$clock getNet] getName]
$clock disconnect
$clock connect $root
puts "[$flop getName]/CLK moved from $leaf to [$root getName]"
write_db $::env(FAULTY)
