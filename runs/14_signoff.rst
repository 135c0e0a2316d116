Run 14: whole sign-off of run 13's layout
=========================================

``signoff run signoff/channel_estimator.toml --record`` on the layout of run 13
(RTL of commit 90b4da7, flow of commit 6d614d1), started when ``make final``
ended. The output is in ``build/signoff/channel_estimator``.

When this record was written the run had not finished: the KLayout DRC deck had
been running for about 25 minutes, and rtl, lvs, clocks, electrical, antenna,
faults, goals and record were still to come. The lines below are the checks
that had finished.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 24 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  crossings    2 of 2 items passed, 259 s
   PASS  grid         7 of 7 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  placement    4 of 4 items passed, 360 s
   PASS  macros       15 of 15 items passed, 402 s
   PASS  mutants      2 of 2 items passed, 474 s
   PASS  parasitics   3 of 3 items passed, 555 s
   FAIL  slack        35 of 36 items passed, 593 s
         fail setup/func/ss_100C_1v60: -0.08189 ns (at least 0),
         u_delay_tracker.slot_valid[0]$_SDFFE_PP0P_/Q to u_delay_tracker.slot_delay[59]$_SDFFE_PP0P_/D;
         1 of 26513 endpoints miss, by 0.08189 ns in all
   PASS  corners      12 of 12 items passed, 613 s
   PASS  gatesim      24 of 24 items passed, 771 s
   PASS  exceptions   3 of 3 items passed, 889 s
   PASS  constrained  19 of 19 items passed, 891 s
   PASS  sdc          20 of 20 items passed, 892 s
   PASS  routing      6 of 6 items passed, 1207 s
   PASS  power        3 of 3 items passed, 1222 s
   PASS  ir           2 of 2 items passed, 1728 s

Timing, as sign-off extracted and timed it (worst over each mode and corner):

=========  ==============  =============  =============
Mode       Corner          Setup (ns)     Hold (ns)
=========  ==============  =============  =============
func       ss_100C_1v60    -0.082         +0.469
func       tt_025C_1v80    +3.577         +0.219
func       ff_n40C_1v95    +4.581         +0.105
shift      ss_100C_1v60    +15.538        +0.469
shift      tt_025C_1v80    +17.317        +0.219
shift      ff_n40C_1v95    +17.976        +0.105
=========  ==============  =============  =============

The one setup miss is ``u_delay_tracker.slot_valid[0]`` to ``slot_delay[59]``
at ss in the func mode, by 0.082 ns. Its path runs through ``load_slew19849``,
a ``buf_1`` that the ECO stage of run 13 left at the driver of a long net (0.75 ns
of slew, 0.75 ns of delay); run 13's record gives the cause and the change to
the stage. Static IR drop is 0.12% on VDD and on VSS, against 3%.

Not yet judged when this was written: drc, lvs, rtl, clocks, electrical,
antenna, faults, goals and record.
