Run 14: whole sign-off of run 13's layout
=========================================

``signoff run signoff/channel_estimator.toml --record`` on the layout of run 13
(RTL of commit 90b4da7, flow of commit 6d614d1), started when ``make final``
ended. The output is in ``build/signoff/channel_estimator``.

It ended after 64 minutes with ``SIGNOFF FAIL``: 22 checks passed. The run read
the pending rows of run 11, so rtl, drc, lvs and record failed only on those
rows ("nothing fails under the pending row ... remove the row"): the
RTL-to-netlist comparison now passes with the register naming of synthesis,
and the DRC deck and LVS pass with the metal fill on its own layers. The rows
are removed, and the figures are recorded in ``runs/signoff.csv``.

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
   FAIL  lvs          12 of 13 items passed, 2736 s
         fail pending/gds/wires: nothing fails under the pending row channel_estimator:lvs:gds/wires: remove the row
   FAIL  rtl          7 of 8 items passed, 3277 s
         fail pending/*: nothing fails under the pending row channel_estimator:rtl: remove the row
         note: not a full proof: 53 of 39385 compare points rest on 20000 random cycles
   FAIL  drc          3 of 4 items passed, 3832 s
         fail pending/gds/wires: nothing fails under the pending row channel_estimator:drc:gds/wires: remove the row
   OPEN  antenna      0 of 1 items passed, 280 s
         fail nets: 15 nets break an antenna rule: net16018 on met3 at u_pilot_ram.u_macro/addr0[3]
         (ratio 7244.40, at most 5216.84), net15684 on met3 at u_pilot_ram.u_macro/addr0[7]
         (ratio 10983.07, at most 5216.84) ... and 12 more
   OPEN  electrical   7 of 19 items passed, 556 s
         fail slew/func/ss_100C_1v60: 14 pins over; worst u_profile_ram.u_macro/din0[20] 2.532 ns
         fail capacitance/func/ss_100C_1v60: 6 pins over; worst wire19865/X 133 fF (at most 81.49),
         u_delay_line.u_macro_0/dout0[7] 67.88 fF (at most 27.56)
   OPEN  clocks       8 of 10 items passed, 891 s
         fail slew/func/tt_025C_1v80: 254.31 ps (at most 150), spare_sedfxtp_32/CLK; 2 of 13331 pins over
   OPEN  faults       4 of 6 items passed, 621 s
         error spare_mux_removed: the command fails without the fault
         error sram_clock_far_leaf: the command fails without the fault
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL channel_estimator (not signed off): 22 passed; failed: rtl, drc, lvs, slack, record;
   open: antenna, clocks, electrical, faults; not applicable: frozen, rebuilt, levels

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

Power on the workload is 85.6 mW (49.6 mW in the SRAMs, 18.2 mW in the clock
tree). The electrical misses and the setup miss share one cause, the ECO
stage's repair on the extracted SPEF, whose fix (commit e306c42) is not yet
through a run. The two faults that cannot show are the spare and clock
faults, whose checks already fail on this layout (the spare kit and PH2's clock
pin). Not checked: metal density (the deck's note), and the SRAMs' insides
(black boxes in DRC and LVS).
