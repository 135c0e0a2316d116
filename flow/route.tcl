# Before global routing

source $::env(FLOW_DIR)/placement_rules.tcl

# The tree's non-default rules are taken off its nets, because repair after global routing
# can stop with GRT-0183 (heap underflow) on a clock net that carries one.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Lower layers are derated harder, to spare detailed routing around the SRAM pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
