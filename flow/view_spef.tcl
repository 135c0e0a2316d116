# Hand-off parasitics of one corner

read_db $::env(DATABASE)

# The platform's tech LEF gives the cut layers no resistance, so every via would be
# extracted at 0 ohm. We take the values of the PDK's nominal tech LEF, at every corner,
# which is what the sign-off extraction uses too.
set tech [ord::get_db_tech]
set cuts 0
set layer NULL
set lef [open $::env(CUT_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
  } elseif {[regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && $layer ne "NULL"
            && [$layer getType] eq "CUT"} {
    $layer setResistance $ohms
    puts "view_spef: $layer_name at $ohms ohm per cut"
    incr cuts
  }
}
close $lef
if {$cuts != 5} {
  error "expected 5 cut layers with a resistance in $::env(CUT_LEF), found $cuts"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
