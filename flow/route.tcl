# Before global routing

source $::env(FLOW_DIR)/padding.tcl

# Lower layers are derated harder, to spare detailed routing around the SRAM pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_routing_layers -signal met1-met4 -clock met3-met4
