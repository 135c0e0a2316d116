# After global placement: spares, then the scan chains through every flop

source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
