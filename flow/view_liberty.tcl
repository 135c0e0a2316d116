# Timing model of one corner

# Only this corner is loaded. With several corners in one session the model takes the
# slow corner's clock-to-output at every corner, and the fast view would hide hold
# misses at the top level.
set corner $::env(CORNER)
read_liberty $::env(SC_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach sram $::env(SRAM_LIBS) {
  read_liberty $sram
}
read_db $::env(DATABASE)
read_spef $::env(VIEW_DIR)/channel_estimator_$corner.spef

set ::clock_tree_built 1
source $::env(SDC)
write_timing_model -library_name channel_estimator_$corner -cell_name channel_estimator $::env(LIBERTY)

# The supply ports come out as signal inputs. They are turned into supply pins, so that
# the model links against the netlist with supply pins and times nothing on them.
set file [open $::env(LIBERTY)]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts
set supplies [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $volts]
set changes [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$supplies" text]
foreach {name type} {VDD primary_power VSS primary_ground} {
  set group [format "pg_pin(\"%s\") {\n      pg_type : %s;\n      voltage_name : \"%s\";\n    }" $name $type $name]
  incr changes [regsub "pin\\(\"$name\"\\) \{\[^\}\]*\}" $text $group text]
}
if {$changes != 3} {
  error "expected the nominal voltage and the pins VDD and VSS in $::env(LIBERTY), changed $changes"
}
set file [open $::env(LIBERTY) w]
puts -nonewline $file $text
close $file
