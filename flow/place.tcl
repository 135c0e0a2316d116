# After global placement: spares, then the scan chains through every flop

source $::env(FLOW_DIR)/spares.tcl

# The channels' soft blockages have done their work in global placement. Without them the
# legalizer leaves the spares in the channels where they were put, and later antenna diodes
# for the SRAM pins deep in the east channels find room (DPL-0036 otherwise).
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl
