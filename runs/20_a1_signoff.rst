Run 20: A1 with the drop muxes nearest and pin vias left in place
=================================================================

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
  reply FIFO). A0 passes the same check with 3 such bits. The cause was not
  found here;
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
