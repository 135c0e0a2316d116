# deliberate test bug: the first register from the tenth flop of scan chain 0 on that is no
# spare is a plain dfxtp_1, which has no scan input, so the chain ends in front of it.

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
if {$flop eq "NULL"} {
  error "chain 0 has fewer than ten flops"
}

set name [$flop getName]
set master_name [[$flop getMaster] getName]
lassign [$flop getLocation] x y
set orient [$flop getOrient]
set nets {}
foreach pin {CLK D Q} {
  dict set nets $pin [[$flop findITerm $pin] getNet]
}
odb::dbInst_destroy $flop
set register [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] $name]
$register setOrient $orient
$register setLocation $x $y
$register setPlacementStatus PLACED
dict for {pin net} $nets {
  [$register findITerm $pin] connect $net
}
puts "$name: $master_name replaced by sky130_fd_sc_hd__dfxtp_1 on the same clock, data and output nets"
foreach object $untouchable {
  if {$object ne $flop} {
    $object setDoNotTouch 1
  }
}
write_db $::env(FAULTY)
