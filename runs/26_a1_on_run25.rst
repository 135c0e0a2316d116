Run 26: A1 on run 25
====================

``make a1`` on a copy of run 25's final database, with the patch of commit
7a0c079 and the script of commit a0216ae, then the A1 check, its planted
faults, the A1 views and the whole A1 sign-off. Three things changed since
run 24, each from that run's reports.

- The miss flop is written at publications only. Run 24's two enable muxes
  took ``tracker_reset`` from taps of its buffer tree, whose branches were
  among the change's longest wires. Reset does not need to write the miss,
  because the slots stay invalid up to the first publication after it, which
  writes 0 (design review R23, ``make prove-miss-reset``). The muxes stay, as
  buffers with A1 and S on their cluster's low tie, because the eight DE pins
  on ``tracker_update`` itself gave 0.78 ns of slew in the placement
  estimate.
- Run 24 took the nearest spare for each cell in turn and had 20 pins over
  the slew limit on the ``slot_load`` nets of A0's ``sdfxtp_1`` registers.
  The script now exchanges change a's cells while the sum of the cubes of the
  half-perimeters of its nets falls. On run 25's placement, with placement
  parasitics, the worst slew on the nets that A0's weak cells drive fell from
  0.80 ns (run 24's choice) to 0.56 ns, and ``tracker_update`` from 383 to
  205 um of half-perimeter.
- The first build of this run took two miss flops from clock leaves that
  clock spare flops alone, and the A1 check's clock line failed
  (``spare_sedfxtp_160`` on ``clknet_leaf_280``, ``spare_sedfxtp_302`` on
  ``clknet_leaf_275``, 0 registers). The script now takes a spare flop only
  from a leaf that also clocks A0 registers, and the second build is this
  run's layout. Each build took 15 to 16 minutes.

.. code-block:: text

   A1: change a wire cost 1.24e+08 um3 at the first choices
   A1: change a wire cost 6.71e+07 um3 after exchanges
   A1: change a takes 26 spare cells, change b 10
   A1: 319175 fill shapes removed, 87 nets to route again
   A1: antenna round 0, 0 nets over the ratio
   A1: change a takes 26 spare cells, change b 10, diodes included

.. list-table:: A1 before and after
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - spare cells, change a
     - 29 (26 and 3 diodes)
     - 26 (18 ``mux2_2``, 8 ``sedfxtp_1``)
   * - spare cells, change b
     - 10
     - 10
   * - nets routed again
     - 89
     - 87
   * - nets over the antenna ratio
     - 1
     - 0
   * - pins over the 0.75 ns slew limit at ss
     - 20 (1.027 ns)
     - 0 (0.40 ns worst in the block, at an SRAM address pin)
   * - li1 shapes that differ from A0 in the XOR below mcon
     - 26
     - 17 (16 in the first build)

Spares taken
------------

Each change takes cells only from A0's spare clusters. Places are the
cells' lower-left corners in um.

.. list-table:: Change a, drop after two frames
   :header-rows: 1

   * - Slot
     - Gate mux (``eco_gated_drop``)
     - Next-state mux (``eco_miss_next``)
     - Miss flop
   * - 0
     - ``spare_mux2_291`` (1,079.6, 1,482.4)
     - ``spare_mux2_159`` (955.4, 1,457.9)
     - ``spare_sedfxtp_289`` (990.4, 1,482.4)
   * - 1
     - ``spare_mux2_147`` (954.0, 1,357.3)
     - ``spare_mux2_280`` (928.7, 1,332.8)
     - ``spare_sedfxtp_288`` (935.2, 1,433.4)
   * - 2
     - ``spare_mux2_281`` (978.9, 1,384.5)
     - ``spare_mux2_279`` (880.0, 1,384.5)
     - ``spare_sedfxtp_159`` (959.6, 1,457.9)
   * - 3
     - ``spare_mux2_302`` (1,031.8, 1,534.1)
     - ``spare_mux2_289`` (978.9, 1,482.4)
     - ``spare_sedfxtp_176`` (962.8, 1,558.6)
   * - 4
     - ``spare_mux2_175`` (855.1, 1,558.6)
     - ``spare_mux2_158`` (853.8, 1,457.9)
     - ``spare_sedfxtp_158`` (866.2, 1,457.9)
   * - 5
     - ``spare_mux2_176`` (954.0, 1,558.6)
     - ``spare_mux2_288`` (928.7, 1,433.4)
     - ``spare_sedfxtp_300`` (932.9, 1,534.1)
   * - 6
     - ``spare_mux2_287`` (880.0, 1,482.4)
     - ``spare_mux2_286`` (831.2, 1,433.4)
     - ``spare_sedfxtp_287`` (884.1, 1,482.4)
   * - 7
     - ``spare_mux2_301`` (979.3, 1,583.0)
     - ``spare_mux2_300`` (928.7, 1,534.1)
     - ``spare_sedfxtp_301`` (983.5, 1,583.0)

The enable buffers are ``spare_mux2_160`` (1,053.9, 1,457.9), which drives
``eco_miss_enable_0``, and ``spare_mux2_290`` (1,029.0, 1,433.4), which drives
``eco_miss_enable_1``. Each gate mux's output now feeds the D pin of its
``slot_drop`` register, which leaves A0's drop-term nets ``_019289_`` to
``_019296_`` on the gate and next-state muxes alone.

.. list-table:: Change b, late pilot flag
   :header-rows: 1

   * - Spare
     - Place
     - Output net
   * - ``spare_mux2_309``
     - (778.8, 1,683.7)
     - ``eco_previous_held``
   * - ``spare_nand2_307``
     - (674.8, 1,683.7)
     - ``eco_late_start_n``
   * - ``spare_nor2_307``
     - (676.2, 1,683.7)
     - ``eco_sticky_next``
   * - ``spare_nor2_320``
     - (726.3, 1,732.6)
     - ``eco_sticky_quiet``
   * - ``spare_nand2_320``
     - (725.0, 1,732.6)
     - ``eco_sticky_enable``
   * - ``spare_sedfxtp_307``
     - (686.8, 1,683.7)
     - ``u_packet_decoder.sticky_status_bit``
   * - ``spare_inv_308``
     - (728.2, 1,632.0)
     - ``eco_snapshot_load_63``
   * - ``spare_sedfxtp_308``
     - (733.7, 1,632.0)
     - snapshot bit 63
   * - ``spare_nand2_308``
     - (725.0, 1,632.0)
     - ``eco_word_1_bit_31_n``
   * - ``spare_mux2_308``
     - (729.6, 1,632.0)
     - ``eco_words_0_3_bit_31_n``, into the reply's bit-31 gate ``_091191_``

The change rewired 87 nets, which ``make pictures`` lists in
``build/flow/pictures/a1_changed_nets.txt`` and draws in
``doc/a1_changes.png``:

.. list-table:: Nets whose pins A1 changed
   :header-rows: 1

   * - Nets
     - Count
     - What changed
   * - ``eco_*``
     - 26
     - new: gated drop, miss next state and miss enable of change a, and the
       flag, its set, clear and enable, the held bank, the snapshot load and
       bit 31 of words 0 to 3 of change b
   * - ``spare_sedfxtp_*_Q``
     - 9
     - the used spare flops' outputs, which keep their scan successor
   * - ``spare_tie_low_*``
     - 22
     - the ties of the clusters whose spares were taken, which lose those pins
   * - drop terms ``_019289_`` to ``_019296_``
     - 8
     - leave the ``slot_drop`` D pins for the gate and next-state muxes
   * - ``u_delay_tracker.slot_load[0]`` to ``[7]``, ``tracker_update``
     - 9
     - gain a next-state mux or an enable buffer
   * - ``u_packet_decoder.bank_held_q[0]``, ``[1]``, ``fill_bank_q``,
       ``pilot_start``, ``sticky_status_bit``
     - 5
     - read by change b's cells, and the flag's net taken over from A0's tie
       buffer
   * - ``u_response_generator.copy_word_q[0]`` to ``[2]``
     - 3
     - select bit 31 of the reply
   * - ``_034888_``, ``_043390_``, ``_043511_``, ``net16187``, ``net16188``
     - 5
     - the snapshot hold term, the reply gate's inputs and two copies of
       ``tracker_reset`` for the clearing gates

Own A1 check
------------

``make check-a1`` on this layout:

.. code-block:: text

   PASS spares: used 36, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 0
   PASS attribution: 36 of 36 used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone
   PASS size: change a 26 (18 mux2, 8 sedfxtp), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS clock: 0 of 10 used spare flops off their A0 clock leaf
   PASS scan: 0 of 10 used spare flops off their A0 place in a scan chain
   FAIL 67/20: 11304247 and 11304271 shapes, 17 differ
   gds_xor: FAIL, 1 of 32 layers below mcon differ

``make check-a1-faults`` planted each of the check's faults in a copy of this
layout (10 minutes). Each failed its own line, which passes on A1 itself:

.. code-block:: text

   PASS a1_new_cell: FAIL spares: used 35, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 1
   PASS a1_non_spare_gate: FAIL spares: used 35, A0 cells with inputs moved 14 (15 pins), A0 outputs left open 1, other cells on changed nets 1
   PASS a1_unattributed_spare: FAIL attribution: 36 of 37 used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone
   PASS a1_thirty_spares: FAIL size: change a 34 (8 inv, 18 mux2, 8 sedfxtp), change b 10 (...), each must be 1 to 29, ties and diodes included
   PASS a1_flop_off_leaf: FAIL clock: 1 of 10 used spare flops off their A0 clock leaf
   PASS a1_flop_off_chain: FAIL scan: 1 of 10 used spare flops off their A0 place in a scan chain
   PASS xor of A0 with itself: gds_xor: PASS, 32 layers below mcon equal
   PASS a1_li1_shape: FAIL 67/20: 11304247 and 11304248 shapes, 1 differ, gds_xor: FAIL, 1 of 32 layers below mcon differ
   check_a1_faults: PASS

The li1 XOR finds 17 slivers on layer 67/20, within (675.6, 1,434.2) to
(1,037.8, 1,723.4) um, the area of the two changes. Each is 0.17 um long, the
side of an mcon's li1 square, and 5 to 55 nm wide. ``make a1-slivers``
(``scripts/li1_slivers.py`` and ``scripts/sliver_pins.tcl``, 1.4 minutes)
lists them and finds the cell pin under each in A1's database:

.. list-table:: li1 slivers of run 26
   :header-rows: 1

   * - Pin
     - Slivers
     - Width
   * - D of the eight miss flops (``sedfxtp_1``, on ``eco_miss_next``)
     - 9
     - 10 nm
   * - D of ``spare_sedfxtp_286`` and ``spare_sedfxtp_302``, still on their ties
     - 2
     - 10 nm
   * - D of ``slot_drop[2]``, ``[3]`` and ``[6]`` (``sdfxtp_1``, on ``eco_gated_drop``)
     - 3
     - 55 nm
   * - SCD of ``request_waiting_q`` (``sdfxtp_1``, on ``status_read``)
     - 2
     - 5 nm
   * - Y of ``spare_nand2_307``
     - 1
     - 5 nm

Most of them are therefore on the D pin of a scan flop, where the router's
new via on a touched net (or on a tie net that lost pins and was routed
again) stands 10 nm off A0's and its li1 square passes the pin's edge. A
next attempt can start there: land the via of a touched pin where A0 had it,
or give A0's spare flops a D-pin via that the change can keep. This run
tried neither.

Sign-off
--------

The whole A1 sign-off (``signoff run signoff/channel_estimator_a1.toml
--record -j 6``, 77 minutes) ran at commit a0216ae, with the antenna and
electrical rows of run 24 taken out of ``signoff/pending`` after a run of
those two checks alone had passed on this layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 363 s
   PASS  slack        36 of 36 items passed, 378 s
   PASS  antenna      1 of 1 items passed, 395 s
   OPEN  frozen       7 of 8 items passed, 580 s
           fail layer/li1: 86 changes: _009960_ (L1M1_PR_MR new at 674.13 1745.39), ... and 81 more [open: ...]
   PASS  equiv        6 of 6 items passed, 719 s
   PASS  ir           2 of 2 items passed, 1251 s
   PASS  lvs          12 of 12 items passed, 1808 s
   PASS  drc          3 of 3 items passed, 3084 s
   PASS  rtl          7 of 7 items passed, 4444 s
   SIGNOFF OPEN channel_estimator-a1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

Every check passes but the frozen check's li1 item, which its pending row
holds open: the 17 slivers above, and the sign-off command's counting of
every new mcon via as a change on li1. Setup is +0.310 ns at ss in ``func``
(+15.258 ns in ``shift``) and hold +0.104 ns at ff, as in A0. The register
skew is 0.795 ns, the power 85.7 mW and the IR drop 0.12% and 0.11%. The RTL
comparison of the patched RTL proved 12,998 of 13,052 next states, and the
rest (54 compare points) showed no difference in 64 random runs of 100,000
cycles. A1's synthesis for the equivalence check has 63,036 cells.

``make views-a1`` built A1's views from this layout in 13 minutes and read
them back. Timed from their own netlist, SDC and SPEF they give setup
+0.310 ns in ``func`` and +15.258 ns in ``shift`` at ss, and hold +0.104 ns
at ff. The abstract LEF is identical to A0's, and the timing models differ
from A0's by at most 0.01 ns (``scripts/liberty_figures.py``).

Not checked here: density (the DRC deck's note), the inside of the SRAM
macros, and a fix for the li1 slivers, which this run did not try.
