# Final netlists, with and without supply pins

read_db $::env(DATABASE)

# The netlist with supply pins keeps every instance, for LVS. The other leaves out the
# cells that have no signal pin (fill, decap and tap cells), as the flow's own netlist does.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical [$master getName]
  }
}
puts "view_netlist: left out of the plain netlist: [lsort $physical]"

write_verilog -include_pwr_gnd $::env(POWER_NETLIST)
write_verilog -remove_cells $physical $::env(NETLIST)
