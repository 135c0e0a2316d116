# Supply pins of late cells on the final database

# The spare cells of this build were created after the grid's connection rules ran, so
# their supply pins are on no net in the database, although their rails abut the row
# rails in the layout. The rules that the grid script stored in the database are applied
# once more, and no shape changes.
read_db $::env(DATABASE)

# global_connect skips dont_touch cells, so the spares are released around it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "supply pins on no net: $unconnected"
if {$unconnected > 0} {
  exit 1
}
write_db $::env(DATABASE)
