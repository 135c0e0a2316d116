# deliberate test bug: the first flop of scan chain 3 takes its scan enable from
# rst_n, which the scan shift holds low, so the chain shifts functional data.

foreach stage {6_final 5_route 4_cts 3_place} {
  set database build/flow/results/sky130hd/channel_estimator/base/$stage.odb
  if {[file exists $database]} {
    break
  }
}
read_db $database
set block [ord::get_db_block]

# First flop of chain 3
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set flop NULL
while {$flop eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      set flop [$iterm getInst]
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_} [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$flop eq "NULL" && $next eq "NULL"} {
    error "no scan flop found from scan_in\[3\]"
  }
  set net $next
}

set enable [$flop findITerm SCE]
$enable disconnect
$enable connect [[$block findBTerm rst_n] getNet]
puts "[$flop getName]: SCE on rst_n"
write_db $database
