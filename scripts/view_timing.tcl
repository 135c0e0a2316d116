# Times the hand-off netlist with one mode's SDC and one corner's SPEF: openroad -exit scripts/view_timing.tcl
# Environment: VIEW_DIR, MODE, CORNER, TECH_LEF, CELL_LEF, SRAM_LEFS, SC_LIB_DIR, SRAM_LIBS

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__$::env(CORNER).lib
foreach sram $::env(SRAM_LIBS) {
  read_liberty $sram
}

read_verilog $::env(VIEW_DIR)/channel_estimator.v
link_design channel_estimator
puts "view_timing: [llength [get_cells *]] instances, [llength [get_ports *]] ports"

read_spef $::env(VIEW_DIR)/channel_estimator_$::env(CORNER).spef
read_sdc $::env(VIEW_DIR)/channel_estimator_$::env(MODE).sdc

report_parasitic_annotation
check_setup -verbose
puts "view_timing: $::env(MODE) at $::env(CORNER)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
