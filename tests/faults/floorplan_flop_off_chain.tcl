# deliberate test bug: the first register from the tenth flop of scan chain 0 on that is no
# spare is left off its chain. The flop after it takes its scan data instead, and its own scan
# input is tied low.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# odb refuses edits on dont_touch cells and nets, so the flag is lifted for the edit and set
# again after it.
set untouchable {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    lappend untouchable $object
    $object setDoNotTouch 0
  }
}

# The scan flop that a net feeds, looking through buffers and delay cells
proc next_flop {net} {
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal)} $master_name]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  return NULL
}

set flop [next_flop [[$block findBTerm "scan_in\[0\]"] getNet]]
for {set count 1} {$count < 10 || [string match spare_* [$flop getName]]} {incr count} {
  set flop [next_flop [[$flop findITerm Q] getNet]]
}
set following [next_flop [[$flop findITerm Q] getNet]]
if {$flop eq "NULL" || $following eq "NULL"} {
  error "chain 0 has fewer than eleven flops"
}

set scan_data [[$flop findITerm SCD] getNet]
[$following findITerm SCD] disconnect
[$following findITerm SCD] connect $scan_data
lassign [$flop getLocation] x y
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] fault_tie]
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block fault_tie_low]
[$tie findITerm LO] connect $tie_net
[$flop findITerm SCD] disconnect
[$flop findITerm SCD] connect $tie_net
puts "[$flop getName] off chain 0: SCD tied low, [$following getName]/SCD on [$scan_data getName]"
foreach object $untouchable {
  $object setDoNotTouch 1
}
write_db $::env(FAULTY)
