Run 23: A0 rebuilt from an empty build folder at one commit
=============================================================

.. note::

   The commits that this record names (05b3ea0, 1c822f6) and the build folder
   were lost with the machine that made the run, before they reached the
   repository. The working files were recovered from that machine's checkout
   and committed as fd82199 (flow) and 6c918ae (the rest). Nothing here could
   be compared with the lost commits. Run 25 rebuilds A0 from commit 6c918ae.

Run 18's layout was put together from three flow commits on run 16's
database, and no clean build had reproduced it. This run is ``make final``
from an empty build folder, with the RTL of commit bbe78b0 and the new spare
kit (commit 05b3ea0: ``mux2_2`` and ``inv_2``, a ``diode_2`` in every cluster,
two more clusters a square around the tracker's slot table and the decoder's
status registers). It ran in a fresh worktree with 10 threads.

The ECO and slew stages left 3 nets over the antenna ratio, at a mux input on
met3 and at two spare flops' scan inputs on met4. A second diode at each gate
raised the allowed ratio only from 6,460 to 6,634 against 9,756, so the make
was stopped before the final stage and a last antenna stage was added (commit
1c822f6, ``flow/eco_antenna_gate.tcl``). It puts a ``buf_6`` beside each such
gate, which takes the long wire on its larger input. ``make final`` then ran
on from the slew stage's database. Every stage script up to the slew stage
is the same in commits 05b3ea0 and 1c822f6, so the layout is that of commit
1c822f6's flow.

.. code-block:: text

   spares: 386 clusters (54 near the changing registers, 62 spread), 25114 um2, 3.00% of 836262 um2 cell area
   eco: antenna round 1, 189 nets over the ratio
   eco: 4 nets over the antenna ratio at the end, 226 diodes added, 7 buffers swapped
   slew: 68 pins over the limit
   slew: 12 drivers swapped or buffered, 38 nets to route again
   slew: 3 nets over the antenna ratio at the end
   antenna: 0 nets over the ratio after 3 buffers

.. list-table:: Stages (elapsed time, figures from the flow's own reports)
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 7 min
     - 63,343 cells, as run 18
   * - global placement
     - 21 min
     - spares 3.00% of the cell area at this point
   * - clock tree
     - 5 min
     - setup -0.04 ns, hold +0.15 ns, placement parasitics
   * - global route
     - 28 min
     - no overflow; setup -0.04 ns, hold +0.13 ns
   * - detailed route
     - 53 min
     - 0 violations
   * - ECO stage
     - about 50 min
     - setup +0.44 ns, hold +0.09 ns on the extraction after it
   * - slew and antenna stages
     - about 45 min
     - 12 drivers, 3 buffers, 0 antenna nets, 0 routing violations
   * - final
     - 7 min
     - GDS with fill

Sign-off
--------

The whole sign-off of commit 1c822f6 (``signoff run
signoff/channel_estimator.toml --record``, 79 minutes beside the A1 build):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 314 s
   PASS  electrical   19 of 19 items passed, 567 s
   PASS  slack        36 of 36 items passed, 581 s
   PASS  clocks       10 of 10 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1656 s
   PASS  lvs          12 of 12 items passed, 2702 s
   PASS  rtl          7 of 7 items passed, 3133 s
   PASS  drc          3 of 3 items passed, 4194 s
   PASS  faults       6 of 6 items passed, 982 s
   SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table:: Run 18 and run 23
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 23
   * - setup at ss, func
     - +0.322 ns
     - +0.310 ns
   * - hold at ff
     - +0.081 ns
     - +0.103 ns
   * - slew pins over 0.75 ns, antenna nets, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - IR drop, VDD and VSS
     - 0.12%, 0.12%
     - 0.12%, 0.11%
   * - register skew at ss (sign-off's clock figure)
     - 0.823 ns
     - 0.800 ns
   * - power on the workload
     - 85.8 mW
     - 85.7 mW
   * - spare clusters, share of cell area
     - 402, 2.69%
     - 386, 2.69%
   * - die area
     - 4,093,410 um2
     - 4,093,410 um2 (goal at most 4,094,000)

The IR drop of run 23 is fed at the straps' true east ends, which the
configuration now lists. The project's own checks pass on the same layout
(``make check-kept check-li1 check-reset-x check-scan targets``): kept nets,
li1, the four-state reset, scan shift through all eight chains (1,665 and
1,664 flops), spares (386 clusters, kit in 270 of 270 squares, every spare
flop on the ungated tree and a chain), utilization 44.9% (933,408 um2), and
every SRAM clock pin within +0.339 ns of the register mean at ss.

Not checked here: density (the DRC deck's note), and the inside of the SRAM
macros.
