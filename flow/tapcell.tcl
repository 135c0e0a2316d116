# Rows are cut around the SRAMs with their keep-out, then tapped

source $::env(FLOW_DIR)/plan.tcl

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::macro_keepout -halo_width_y $::macro_keepout
