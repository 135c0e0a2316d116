Run 25: A0 rebuilt at one commit on a new machine
=================================================

The machine that made runs 23 and 24 was replaced, and its build folder and
the commits after 805a26c went with it. Their files were recovered and
committed as fd82199 to 6c918ae. This run is ``make final`` at commit 6c918ae
in a fresh worktree, from an empty build folder, with 10 threads, in one go.
The flow, RTL and constraints of every later commit of this session are those
of 6c918ae.

Every stage gave the figures of run 23, line for line where the flow prints
them:

.. code-block:: text

   spares: 386 clusters (54 near the changing registers, 62 spread), 25114 um2, 3.00% of 836262 um2 cell area
   eco: antenna round 1, 189 nets over the ratio
   eco: 4 nets over the antenna ratio at the end, 226 diodes added, 7 buffers swapped
   slew: 68 pins over the limit
   slew: 12 drivers swapped or buffered, 38 nets to route again
   slew: 3 nets over the antenna ratio at the end
   antenna: 0 nets over the ratio after 3 buffers

.. list-table:: Stages (wall time from the logs)
   :header-rows: 1

   * - Stage
     - Run 23
     - Run 25
   * - synthesis
     - 7 min
     - 6 min
   * - floorplan and global placement
     - 21 min
     - 17 min
   * - detailed placement and clock tree
     - 5 min
     - 8 min
   * - global route
     - 28 min
     - 19 min
   * - detailed route
     - 53 min
     - 39 min
   * - ECO stage
     - about 50 min
     - 51 min
   * - slew and antenna stages
     - about 45 min
     - 32 min
   * - final
     - 7 min
     - 4 min
   * - whole ``make final``
     - (stopped once)
     - 175 min

Sign-off
--------

The whole sign-off (``signoff run signoff/channel_estimator.toml --record
-j 5``, 48 minutes beside the A1 build) ran at commit bb632cc, whose flow,
RTL, constraints and A0 configuration are those of 6c918ae:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 238 s
   PASS  electrical   19 of 19 items passed, 773 s
   PASS  slack        36 of 36 items passed, 780 s
   PASS  clocks       10 of 10 items passed, 1035 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  lvs          12 of 12 items passed, 1751 s
   PASS  rtl          7 of 7 items passed, 2416 s
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  faults       6 of 6 items passed, 362 s
   SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, record

Its 15 recorded figures equal run 23's in ``runs/signoff.csv``, which the run
rewrote without a change.

.. list-table:: Run 23 and run 25
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - setup at ss, func; shift
     - +0.310 ns; +15.258 ns
     - +0.310 ns; +15.258 ns
   * - hold at ff
     - +0.103 ns
     - +0.103 ns
   * - slew pins over 0.75 ns, antenna nets, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop, VDD and VSS
     - 0.12%, 0.11%
     - 0.12%, 0.11%
   * - register skew at ss (sign-off's clock figure)
     - 0.800 ns
     - 0.800 ns
   * - power on the workload
     - 85.7 mW
     - 85.7 mW
   * - die area
     - 4,093,410 um2
     - 4,093,410 um2 (goal at most 4,094,000)

The project's own checks pass on the same layout (``make -k check-kept
check-li1 check-reset-x check-scan targets``, 8 minutes, with ``targets``
run again once the sign-off report was complete): kept nets, li1, the
four-state reset, scan shift through all eight chains (three of 1,665 flops
and five of 1,664), spares (386 clusters, 2.69% of the cell area, the kit in
270 of 270 squares, every spare flop on the ungated tree and a chain),
utilization 44.9% (933,408 um2), and every SRAM clock pin within +0.339 ns of
the register mean at ss. The clock report gives a register skew of 0.809 ns
at ss and 0.338 ns at ff.

``make views`` built A0's views from this layout in 12 minutes and read them
back. Timed from their own netlist, SDC and SPEF they give setup +0.310 ns in
``func`` and +15.258 ns in ``shift`` at ss, and hold +0.103 ns at ff.

Not checked here: density (the DRC deck's note), and the inside of the SRAM
macros.
