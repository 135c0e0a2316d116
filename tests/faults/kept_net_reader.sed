# deliberate test bug: the readers of the slot 5 drop term are tied low in the
# synthesized netlist, so the kept net u_delay_tracker.slot_drop[5] has no reader.
/\.Q(/!s/(\\u_delay_tracker\.slot_drop\[5\] )/(1'b0)/g
