# Constraints of one mode, written out as read on the final layout

# All three corners are loaded, so that the register that the port budgets count from is the
# one nearest the mean clock arrival at every corner, as in the sign-off sessions.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(SC_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  foreach sram $::env(SRAM_LIBS) {
    read_liberty -corner $corner $sram
  }
}
read_db $::env(DATABASE)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEW_DIR)/channel_estimator_$corner.spef
}

set ::clock_tree_built 1
source $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(MODE_SDC)
