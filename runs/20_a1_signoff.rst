Run 20: A1 with the drop muxes nearest and pin vias left in place
=================================================================

.. note::

   The commit that this record names (4755d28) was lost with the machine
   that made the run, before it reached the repository. The working files
   were recovered from that machine's checkout and committed as fd82199 to
   6359d26. Nothing here could be compared with the lost commit.

``make a1`` with the script of commit 72f999c on a copy of run 18's final
database, the final report and the GDS in variant ``a1``, then
``signoff run signoff/channel_estimator_a1.toml --record`` and ``make a1-xor``.
The script keeps run 19's jumpers, spare assignment and reset copy, drops its
via moves, and places the cells of change a differently:

- the 8 drop muxes take the spares nearest the slot registers and their
  selection logic first (42 to 151 um away), and each miss flop sits by its
  drop mux (9 to 17 um);
- the next-state muxes sit halfway between their flop and the slot registers;
- four enable muxes each drive two flops, in place of one for all eight.

Change a now takes 28 spares (20 muxes and 8 flops), change b still 9.

.. code-block:: text

   A1: change a takes 28 spare cells, change b 9
   A1: 323608 fill shapes removed, 95 nets to route again
   [INFO DRT-0199]   Number of violations = 382.
   [INFO DRT-0199]   Number of violations = 0.
   A1: 6 nets over the antenna ratio

Sign-off
--------

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 492 s
   FAIL  electrical   15 of 19 items passed, 522 s
   FAIL  slack        35 of 36 items passed, 535 s
   OPEN  frozen       7 of 8 items passed, 792 s
   PASS  routing      6 of 6 items passed, 1086 s
   PASS  lvs          12 of 12 items passed, 2436 s
   ERROR rtl          0 of 1 items passed, 2822 s
   PASS  drc          3 of 3 items passed, 3699 s
   SIGNOFF FAIL channel_estimator-a1 (not signed off): 25 passed; failed: rtl, slack, electrical; open: frozen, antenna; not applicable: rebuilt, levels, faults, record

Equivalence with the patched RTL's synthesis, bench (with the three B-stepping
cases and ``reset_burst``), gate simulation, coverage, mutants, the clock
checks, routing, IR drop, DRC and LVS pass, and the frozen items for ports,
clock tree, placement, base layers, pins, pin order and outline hold. Open
items:

- antenna: the 6 nets of the script's own check, 9 pins on met3 at 418 to
  2,149 against 400, at spare mux inputs and one selection gate on the nets of
  ``slot_drop``, ``slot_load`` and ``tracker_update``;
- frozen ``layer/li1``: 99 new mcon vias on cell pins, listed as a limitation
  of the check (``signoff/pending``), with the XOR standing in for it;
- rtl: the comparison with the patched RTL stopped with the error "nothing
  behind [[retimed]] changed in the random cycles" (32 storage bits of the
  reply FIFO). A0 passes the same check with 3 such bits. The cause and the
  fix are in `RTL comparison`_ below;
- slack and electrical, below.

Timing and slew
---------------

The setup miss is on the same path as run 19, from a miss flop through its drop
mux into the delay tracker's selection adders, and fell from -1.653 ns to
-0.747 ns. With the flop 9 um from the mux, the spare ``sedfxtp_1`` still takes
0.99 ns from clock to output and the ``mux2_1`` 0.96 ns, both at ss, and the
A0 path behind them takes the rest:

.. code-block:: text

   0.9862    6.7701 v spare_sedfxtp_348/Q (sky130_fd_sc_hd__sedfxtp_1)
   0.9606    7.7306 v spare_mux2_348/X (sky130_fd_sc_hd__mux2_1)
   2.0901   10.5426 ^ _099993_/SUM (sky130_fd_sc_hd__fa_4)
   -0.74668 slack (VIOLATED), 8 of 26533 endpoints miss

The slew misses (57 pins at ss, 1.29 ns worst) are now on two kinds of net.
The enable muxes pair the flops by slot number, and a pair can lie 200 um
apart, so one enable net is still long. The A0 registers ``slot_load`` and
``tracker_update`` (``sdfxtp_1``) now drive new branches to next-state and
enable muxes up to 207 um away. Pairing the flops by distance and taking the
next-state muxes nearer the registers would shorten both; neither was run.

li1
---

With the vias left where the router puts them, the XOR below mcon finds 29 li1
slivers, as run 17 did (22):

.. code-block:: text

   FAIL 67/20: 11304385 and 11304416 shapes, 29 differ
     first difference within (660635,1357705;1118870,1671915)
   gds_xor: FAIL, 1 of 32 layers below mcon differ

RTL comparison
--------------

The comparison with the patched RTL leaves 54 points to the random runs, as on
A0. 32 of them are flops of the response generator's output buffer, which
hold bits 26, 27, 28 and 30 of its eight words. Those bits come from the four snapshot
flops of the constant 0x5C in status word 0, which synthesis ties to 1 and the
configuration lists under ``[[retimed]]``. The buffer flops therefore rest on
the random runs, and the check wants at least one of them to change there. On
run 20's netlist none did, and a rerun of the check alone (1,897 s) gave the
same:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 2822 s
           error run: nothing behind [[retimed]] changed in the random cycles
           (u_response_generator.u_word_fifo.storage[0][26],
           u_response_generator.u_word_fifo.storage[0][27],
           u_response_generator.u_word_fifo.storage[0][28] and 29 more); check
           the design's clocks and each reset's level

These flops change only when a status reply or a response frame is written
into the buffer. A response frame needs a whole pilot frame, and a status read
needs a tagged last word with opcode 3 and count 0 (18 given bits) while the
parser waits for a first word, so random pilot words seldom bring either.
Whether 64 runs of 20,000 cycles bring one is chance. Run 18's runs changed
29 of the 32 bits, and run 20's changed none.

The ``[[retimed]]`` table still fits A1. The fan-in cones of the 32 buffer
flops are the same cells in run 18's and run 20's netlists, and the check
pairs the spare flop of snapshot bit 63 with ``snapshot_q[63]``: with the fix
below, the list of points that rest on random cycles (``points.txt``) is the
same as run 18's, with only the four tied flops "only in the RTL". Adding
``snapshot_q[63]`` to the table left the error as it was.

The A1 configuration now raises ``random_cycles`` to 200,000, a tightened bar.
Every one of the 32 flops then changes (the check no longer names any as
unchanged), and the comparison passes with 0 differences from the RTL in 64
random runs of 200,000 cycles:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 6750 s
           note: compared only with scan_en = 0
           note: not a full proof: 54 of 39417 compare points rest on 200000
           random cycles (u_gain_solver.sums_turning,
           u_gain_solver.u_multiplier.piece_ri[0][25],
           u_header_correlator.high_square_i[19] and 51 more)

.. list-table:: The rtl check alone on run 20's netlist
   :header-rows: 1

   * - Configuration
     - Random cycles a run
     - Result
     - Flops behind [[retimed]] unchanged
     - Time (s)
   * - as run 20
     - 20,000
     - error
     - 32 of 32
     - 1,897
   * - ``snapshot_q[63]`` added to ``[[retimed]]``
     - 20,000
     - error
     - 32 of 32
     - 1,984
   * - ``random_cycles`` at 100,000
     - 100,000
     - pass, 0 differences
     - 0
     - 4,076
   * - commit 4755d28
     - 200,000
     - pass, 0 differences
     - 0
     - 6,750

We kept 200,000 for its margin, although 100,000 also changed all 32. The
times are from a machine shared with a flow run and with the other reruns. The
whole A1 sign-off was not run again, and A0's configuration keeps 20,000
cycles, so its pass (run 18) rests on the same chance.
