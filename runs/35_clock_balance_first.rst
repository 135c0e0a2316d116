Run 35: clock branches balanced, first rule
===========================================

Run 25's tree, which releases 1.0 to 1.2 carry, had a register skew of
0.809 ns at ss and 0.338 ns at ff on the final extraction. The tree builder
had left the free registers 0.26 ns after the register mean, the delay
tracker's branch 0.26 ns before it and lane 7 0.49 ns after it. Commit
30ab48d added ``flow/clock_balance.tcl`` to the tree stage: each round times
every branch at ss on placement estimates, takes a delay buffer out above the
latest group of branches or puts a ``clkbuf_16`` ahead of the earliest gate,
and stops when no move brings a branch nearer the mean.

The run restarted from run 25's placement (``3_place.odb`` of run 34, copied
into a build folder of its own) and went to the final layout at 10 threads.
Before it, the step was tried alone on run 25's ``4_cts.odb`` in a scratch
session, where it took the skew on placement estimates from 0.773 to
0.480 ns.

.. code-block:: text

   clock balance: register mean 5.286 ns at slow, skew 0.773 ns
   clock balance: round 0, delaybuf_13_clk_core removed, ...g_lane\[7\]... at +0.431 ns
   clock balance: round 1, clkbuf_regs_0_clk_core removed, free at +0.294 ns
   clock balance: round 2, delaybuf_14_clk_core removed, ...lanes 4 to 7... at +0.282 ns
   clock balance: round 3, clkbuf_16 ahead of u_delay_tracker.u_clock_gate.u_cell at -0.168 ns
   clock balance: round 4, delaybuf_28_clk_core removed, free at +0.119 ns
   clock balance: 4 delay buffers removed, 1 inserted, register mean 5.204 ns, skew 0.620 ns
   [INFO RSZ-0032] Inserted 2166 hold buffers.

.. table:: Run 25 against run 35

   ======================================  =========  =========
   Figure                                  Run 25     Run 35
   ======================================  =========  =========
   Hold buffers after the tree             899        2,166
   Setup after the tree (ns)               -0.04      -0.04
   Setup at global route (ns)              -0.04      -0.13
   TNS at global route (ns)                -0.09      -0.23
   Global-route overflow                   0          0
   Setup after the slew stage (ns)         +0.44      +0.41
   Hold after the slew stage (ns)          +0.09      +0.08
   Detailed-route DRC                      0          0
   Register skew at ss, final (ns)         0.809      0.607
   Register skew at ff, final (ns)         0.338      0.178
   Mean insertion delay at ss (ns)         4.894      4.782
   ======================================  =========  =========

The slack after the slew stage comes from the flow's own extraction at both
corners. The global-route setup figure is the flow's estimate. On placement
estimates with ss alone, both runs' global-route databases read +0.40 ns,
on the same paths inside the gain solver's multiplier, which the step does
not move.

The rule judged a group of branches by its earliest branch. The eight lanes
0 to 7 hang from one delay chain, and at round 5 lane 7 was only 0.073 ns
late while lanes 0 to 3 were 0.20 ns late, so the chain kept its buffers. On
the final extraction those lanes came 0.17 to 0.27 ns after the mean and set
the skew's upper end. Commit 2a71526 judges a group by its registers' mean
offset instead, and run 36 was built with that rule.

This run was not signed off, and its A1 was not built. A ``make a1`` started
on its build after the rule had changed in the working tree began to rebuild
the tree stage, and was stopped. The first rule's final database stays in
that build folder only.
