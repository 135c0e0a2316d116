Run 19: A1 on the signed-off A0, with pin vias moved back for li1
=================================================================

``make a1`` with the script of commit 6efc16e (``eco/a1.tcl`` and
``eco/wires.tcl``), on a copy of run 18's final database, then the final report
and the GDS in variant ``a1``. The patched RTL was synthesised again, because
its stamp now reads only the design file's top, files and clocks. Three trial
builds (variants ``a1x``, ``a1y`` and ``a1z``, run by hand with the scripts of
the moment) came first. Sign-off ran as
``signoff run signoff/channel_estimator_a1.toml --record`` and was stopped
after the ir check, once the routing check had shown that this layout can't be
handed off. The script was then changed (commit 72f999c) and run 20 followed.

li1
---

Run 17's XOR found 22 li1 shapes that differ. Each was a sliver, 5 to 55 nm
wide, where the li1 square of an mcon via reaches past the edge of a narrow
cell pin. A0 is full of such vias (35,244), and in A1 the router put the vias
of every rerouted net, and of the neighbours that it ripped up, at other access
points on the same pins.

Run 19's script recorded every A0 via that reaches past its pin. After
detailed routing it moved each pin's via back to A0's place, or just inside
the pin, with a met1 jog, by rewriting the wire through odb's wire encoding.
The XOR below mcon was then empty:

.. code-block:: text

   A1: 35244 A0 pin vias reach past their pins on li1
   A1: 967 pin vias moved
   PASS 67/20: 11304385 and 11304411 shapes, 0 differ
   gds_xor: PASS, 32 layers below mcon equal

But most of the 967 moves were on untouched neighbours, and the places that
A0's vias had left were by then taken by other nets' wires. Sign-off's routing
and parasitics checks failed on it:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 556 s
           fail ss_100C_1v60: 42 of 78234 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  routing      4 of 9 items passed, 1465 s
           fail rules/Cut_Short/mcon: 909 in .../routing/violations.txt
           fail rules/Short/met1: 699 in .../routing/violations.txt
           fail shorts: 497 shorts

Where a moved via met another via of the same net on the same spot, the
extraction was left with a partial network (the 42 nets). The moves were taken
out of the script again, so pin vias stay where the router puts them. A first
trial had restricted new vias to the inside of their pins
(``detailed_route -via_in_pin_bottom_layer li1``), and its detailed route
stopped with DRT-1231 on untouched pins that have no such access point.

Antennas
--------

Run 17 had 8 nets over the antenna ratio at spare inputs. Three changes came
from the trials:

- Layer jumpers on the touched nets' new global routes. The repair works on
  detailed wires as soon as any net has them, which is why it took on every
  net in run 17's trial, so the script makes every other net special for its
  duration. In trial ``a1x`` it put jumpers on 6 nets. In run 19 it found 3
  nets over the ratio on its estimate and could place no jumper.
- Spares chosen by an assignment that swaps pairs while the sum of squared
  distances falls, in place of the nearest free spare in turn. The spares lie
  21 to 186 um from their loads (run 17: 42 to 247 um).
- The reset taken from the nearest copy of its buffer tree. In run 17 the
  change b gates took it from the flop at the tree's root, about 2 mm away.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 312.
   [INFO DRT-0199]   Number of violations = 0.
   A1: 5 nets over the antenna ratio

The 5 nets left are the slot registers' nets into spare muxes: 3 pins on met3
(901 to 1,120) and 3 on met2 (411 and 442), against 400. A met3 run can't take
a jumper, because met4 is the top signal layer and met5 belongs to the chip
grid, and the met2 pins stayed under the global router's estimate. A second
routing pass of these nets with met3 derated was tried on trial ``a1z``'s
database, and the global router crashed (SIGSEGV in
GlobalRouter::mergeSegments) as it started.

Timing and electrical
---------------------

.. code-block:: text

   FAIL  electrical   11 of 19 items passed, 558 s
           fail slew/func/ss_100C_1v60: 58 pins over; worst spare_sedfxtp_158/DE 1.845 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_mux2_348/X 134.7 fF (at most 108)
   FAIL  slack        35 of 36 items passed, 584 s
           fail setup/func/ss_100C_1v60: -1.6531 ns (at least 0), spare_sedfxtp_342/Q to u_delay_tracker.slot_delay[56]$_SDFFE_PP0P_/D; 20 of 26533 endpoints miss

One ``mux2_1`` drove the enable of all eight miss flops over their spread,
and the slot registers (``sdfxtp_1``) drove new branches to muxes up to
190 um away. The setup miss runs from a miss flop through its drop mux into
the selection logic, whose adders were already on the tracker's long path:
the flop's clock-to-output took 1.42 ns and the mux 1.46 ns on their long
wires. Run 20 gives the drop muxes the nearest spares, puts each flop by its
drop mux, and splits the enable over four muxes.

Frozen
------

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 824 s
           fail layer/li1: 979 changes: _001463_ (L1M1_PR_MR gone from 1048.11 1084.09), ...

The frozen check counts every mcon via as an object on li1, so each new via on
a cell pin is a change there, even where its li1 square lies inside the pin
and the li1 mask is the same. The GDS XOR compares the merged li1 shapes
instead.

Passed before the stop: lock, design, size, bench, structure, placement, grid,
crossings, coverage, macros, mutants, equiv, corners, gatesim, exceptions,
constrained, clocks, sdc, power and ir. Not run: antenna, lvs, rtl, drc and
the rest.

=======================================  ==============  ==============
figure                                   run 17          run 19
=======================================  ==============  ==============
spares, change a and change b            25 and 9        25 and 9
nets routed again                        83              84
li1 shapes that differ from A0           22              0
routing rule violations (sign-off)       not run         1,629 and 497 shorts
nets over the antenna ratio              8               5
worst partial ratio (limit 400)          2,381           1,120
setup slack at ss                        not run         -1.653 ns
=======================================  ==============  ==============
