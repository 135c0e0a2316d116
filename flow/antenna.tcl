# Antenna repair after global routing, with margin for the SRAM inputs
repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# Figures at global-route parasitics
estimate_parasitics -global_routing
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
