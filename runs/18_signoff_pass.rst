Run 18: whole sign-off of A0 passes
===================================

The layout is run 16's up to its ECO stage, followed by the slew stage of
commit b95efe9 and the final stage (variant ``run16b`` of run 16's record,
copied into ``base``, where ``make final`` then found nothing to do). The RTL
is that of commit bbe78b0. Sign-off ran from commit c794b81 as
``signoff run signoff/channel_estimator.toml --record``, and the project's own
checks (``make -k check-kept check-li1 check-reset-x check-scan targets``) ran
on the same layout right after it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 527 s
   PASS  slack        36 of 36 items passed, 540 s
   PASS  routing      6 of 6 items passed, 1223 s
   PASS  lvs          12 of 12 items passed, 2571 s
   PASS  drc          3 of 3 items passed, 3738 s
   PASS  faults       6 of 6 items passed, 865 s
   SIGNOFF PASS channel_estimator: 30 passed; not applicable: frozen, rebuilt, levels, record

``frozen``, ``rebuilt`` and ``levels`` have nothing to judge in A0, and
``record`` wrote the figures to ``runs/signoff.csv`` instead of comparing
them. The whole run took 77 minutes.

Run 16's two misses
-------------------

The slew miss of run 16 (9 pins at up to 0.788 ns on
``u_gain_solver.result_re[14]``) is gone. The slew stage now finds the flop's
pins through the database, and since ``sdfxtp_4`` has no stronger size, it
puts a buf_8 beside the flop to drive the long wire:

.. code-block:: text

   slew: u_gain_solver.result_re\[14\]$_DFFE_PP_ (sky130_fd_sc_hd__sdfxtp_4) drives a buf_8 beside it
   slew: 13 drivers swapped or buffered, 41 nets to route again
   slew: 2 diodes on 2 nets
   slew: 0 nets over the antenna ratio at the end

The planted fault of the clock report could not run in run 16, because the
report failed on the clean build when it estimated the wires from placement
(PH2 at +0.525 ns against 0.5 ns). The report now reads the final extraction
whenever it is given the final database, and fails if that file is missing.
The fault was also wrong as planted. It hung PH0's clock pin on a far register
leaf, which is balanced like any other leaf, so with extracted wires the pin
stayed within bounds. It is now ``sram_clock_at_root``, which hangs the pin on
the root net of ``clk_core``, as if the tree builder had left the macro out.
Before the run, the report was seen to pass on the clean layout and to fail on
the faulted copy:

.. code-block:: text

   clean    PASS PH0 clk0 at 5.091 ns, +0.201 ns from the register mean, bound 0.500 ns
   faulted  FAIL PH0 clk0 at 0.070 ns, -4.854 ns from the register mean, bound 0.500 ns  (ss)
   faulted  FAIL PH0 clk0 at 0.029 ns, -1.922 ns from the register mean, bound 0.500 ns  (ff)

All six planted faults were caught in the sign-off run.

Figures
-------

=================================  ======================  ======================
figure                             run 16                  run 18
=================================  ======================  ======================
verdict                            SIGNOFF FAIL            SIGNOFF PASS
worst slew at ss                   0.788 ns (limit 0.75)   within limit
setup slack, ss, func              +0.322 ns               +0.322 ns
hold slack, ff, func and shift     +0.081 ns               +0.081 ns
cell area                          899,815 um2             899,831 um2
power on the workload              85.8 mW                 85.8 mW
IR drop per rail                   0.12%                   0.12%
DRC markers, LVS                   0, clean                0, clean
planted faults caught              5 of 6 (one could not   6 of 6
                                   run)
=================================  ======================  ======================

The own checks on the same layout all pass: kept nets, li1 (no wire segment
on li1), the four-state reset simulation, the scan shift through all eight
chains, the spares (2.69% of cell area, the kit in 270 of 270 squares), the
floorplan (44.9% utilization) and the clock report on the final extraction
(SRAM clock pins within +0.206 ns of the register mean at ss and +0.096 ns at
ff, register skew 0.857 ns at ss).

Not run here: the A1 respin. Its runs follow in their own records.
