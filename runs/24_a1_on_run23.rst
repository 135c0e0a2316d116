Run 24: A1 on the rebuilt A0
============================

.. note::

   The commits that this record names (208a112, c914f78, 065b180) and the
   build folder were lost with the machine that made the run, before they
   reached the repository. The working files were recovered from that
   machine's checkout and committed as 26a5a4f (script, patch and A1
   configuration). Nothing here could be compared with the lost commits.

``make a1`` with the script of commit 208a112 on a copy of run 23's final
database, then the final report and the GDS in variant ``a1``, and the
project's A1 check (``make check-a1``). The patched RTL of commit c914f78 (change
a gated ahead of ``slot_drop``, change b after review findings R18 and R19)
was synthesised in the same make. The ECO route is the one of run 20, on the
whole database, since run 22 could not route the change with every other net
held.

A first build of this run stopped itself. Change a had 28 cells with an enable
mux for each pair of miss flops, the detailed route left 3 nets over the
antenna ratio on met3 at spare inputs, and three diodes would have taken the
change to 31. The script was changed to two enable muxes, each for the four
flops nearest their centre, and to add a diode only while its change stays
under 30.

.. code-block:: text

   A1: miss flops grouped {0 3 5 7} {1 2 4 6}, 396.7 um from their groups' centres
   A1: change a takes 26 spare cells, change b 10
   A1: antenna round 0, 4 nets over the ratio
   A1: no diode for u_delay_tracker.tracker_update, change a is at 29 cells
   A1: antenna round 1, 1 nets over the ratio
   A1: change a takes 29 spare cells, change b 10, diodes included

The spares now come from the clusters near the slot table. The gate muxes lie
23 to 86 um from the ``slot_drop`` registers that they feed (100 to 190 um in
run 20), and each miss flop 9 to 17 um from its gate mux.

.. list-table:: A1 before and after
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 24
   * - spare cells, change a
     - 28
     - 29 (26 and 3 diodes)
   * - spare cells, change b
     - 9
     - 10
   * - nets over the antenna ratio
     - 6
     - 1 (``tracker_update`` at ``spare_mux2_177/A0``, met3, 449 against 400)
   * - li1 shapes that differ from A0 in the XOR below mcon
     - 29
     - 26

The one net left over the antenna ratio is the delay tracker's
``tracker_update``, whose new branch to an enable mux runs on met3. A fourth
diode would take change a to 30 cells.

The project's A1 check, after its attribution was taught that a group can
enter through a named register's input:

.. code-block:: text

   PASS spares: used 39, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 0
   PASS attribution: 39 of 39 used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone
   PASS size: change a 29 (18 mux2, 8 sedfxtp, 3 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS clock: 0 of 10 used spare flops off their A0 clock leaf
   PASS scan: 0 of 10 used spare flops off their A0 place in a scan chain
   FAIL 67/20: 11304247 and 11304270 shapes, 26 differ
   gds_xor: FAIL, 1 of 32 layers below mcon differ

Sign-off
--------

The whole A1 sign-off of commit 065b180 (``signoff run
signoff/channel_estimator_a1.toml --record``, 84 minutes) started at the end
of the build:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 58 s
   OPEN  antenna      0 of 1 items passed, 356 s
           fail nets: 1 nets break an antenna rule: u_delay_tracker.tracker_update on met3 at spare_mux2_177/A0 (ratio 448.96, at most 400.00)
   PASS  equiv        6 of 6 items passed, 583 s
   OPEN  electrical   17 of 19 items passed, 650 s
           fail slew/func/ss_100C_1v60: 20 pins over; worst spare_mux2_302/S 1.027 ns (at most 0.75), u_delay_tracker.slot_load[3]$_SDFF_PP0_/SCD 1.027 ns (at most 0.75)
   FAIL  slack        36 of 37 items passed, 664 s
           fail pending/*: nothing fails under the pending row channel_estimator-a1:slack: remove the row
   OPEN  frozen       7 of 8 items passed, 930 s
   PASS  lvs          12 of 12 items passed, 2675 s
   PASS  drc          3 of 3 items passed, 4017 s
   PASS  rtl          7 of 7 items passed, 5036 s
   SIGNOFF FAIL channel_estimator-a1 (not signed off): 26 passed; failed: slack; open: frozen, antenna, electrical

Every timing item passes: setup +0.310 ns at ss in func (the same path as
A0's, in the gain solver), hold +0.104 ns at ff. Moving the hold term ahead of
``slot_drop`` took the respin off the selection path, where run 20 missed by
0.747 ns. The slack check fails only because its pending row from run 20 no
longer covers a miss. The row was removed after the check had run, so the
next whole A1 run is needed for a verdict without it. The 20 slew pins lie on
the nets of ``slot_load[3]``, ``slot_load[5]`` and ``slot_load[7]``, A0
``sdfxtp_1`` registers that now also drive a next-state mux 72 to 136 um
away. The frozen check's open item is its li1 layer, the sign-off command's
limitation that the pending list describes. The RTL comparison at 100,000
random cycles a run passed, with 54 of 39,417 compare points resting on the
random cycles, and took 84 minutes.

The next changes for A1 follow from these: the next-state muxes should take
the spares nearest the ``slot_load`` registers before the gate muxes and flops
take theirs, and ``tracker_update`` should reach its enable muxes without a
met3 run hanging on a spare input.
