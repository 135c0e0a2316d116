# Extraction and figures of a routed database, in a session of its own
# Extraction orders the wires in place and leaves virtual wires that the detailed router
# rejects (DRT-1010), so no routing may follow it in the same session.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DATABASE) 5_1_grt.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
read_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

puts "eco figures of $::env(ECO_DATABASE):"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
