# Global route of a placed database, for per-layer overflow at the SRAM channel mouths
# Environment: DATABASE (the .odb), FLOW_DIR (flow/), REPORT (the congestion report to write)

read_db $::env(DATABASE)
source $::env(FLOW_DIR)/route.tcl

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT)
