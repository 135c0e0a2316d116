Run 20: A1 with the drop muxes nearest and pin vias left in place
=================================================================

``make a1`` with the script of commit 243b419 on a copy of run 18's final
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

Of the checks finished when this section was written, lock, design, size,
bench, structure, crossings, placement, grid, coverage, mutants, macros, equiv,
parasitics, corners, gatesim, exceptions, constrained, clocks, sdc and power
pass, and electrical and slack fail.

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
