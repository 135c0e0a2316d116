# A1: metal fill on the routed respin, after its pin contacts have moved (eco/via_return.py)
# DATABASE=ODB FILL_CONFIG=JSON OUTPUT=ODB openroad eco/a1_fill.tcl

read_db $::env(DATABASE)
if {[llength [[ord::get_db_block] getFills]] != 0} {
  error "a1_fill: $::env(DATABASE) already holds fill"
}
density_fill -rules $::env(FILL_CONFIG)
write_db $::env(OUTPUT)
