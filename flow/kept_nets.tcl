# Kept nets without a reader in this revision

# The pilot start strobe and the input of the status word's reserved bit are read only by
# the respin. Their drivers and the nets are held, so that the floorplan's dead-logic
# removal leaves them in place for it. The scan swap releases the nets and replaces the
# flop by an unheld one, because the tree builder stops at a dont_touch flop and the chains
# must connect to it. The chain then reads the flop, and the buffer stays held.
set block [ord::get_db_block]
foreach name {u_packet_decoder.pilot_start u_packet_decoder.sticky_status_bit} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "kept net $name is missing from the synthesized netlist"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "kept net $name has no driver"
  }
  $net setDoNotTouch 1
  [$driver getInst] setDoNotTouch 1
  puts "kept net $name held with its driver [[$driver getInst] getName]"
}
