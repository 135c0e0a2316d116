Run 28: A1 with li1 as A0 drew it
=================================

``make a1`` at commit 5df0a6e on run 25's final database in the working build
(the database that run 26 started from), then the A1 check, its planted
faults and the whole A1 sign-off at commit 285a2c3. The flow was pinned at 10
threads, as in run 26, while the release run's A0 build used 10 more on the
same 15 cores.

What changed since run 26
-------------------------

Run 26 left 17 li1 slivers in the XOR of A0 and A1 below mcon, each where a
pin contact (mcon) of the ECO route stood a few nanometres off A0's and its
0.17 um li1 square passed the edge of a narrow pin. Reading the two DEF files
at those places showed two kinds:

- A0 had a contact whose square leaves the pin, and A1 has none there,
  because the pin changed net and the router reached it at another access
  point (12 places: the D pins of the miss flops and of two spare flops still
  on their ties, ``slot_drop[2]`` and ``[6]``, and the SCD pin of
  ``request_waiting_q``). Most are 10 nm apart, for example 934.72 in A0 and
  934.71 in A1 on ``spare_sedfxtp_300/D``.
- A1 has a new contact whose square leaves the pin (5 places).

A new step after the route, ``eco/via_return.py`` (the specification,
section Respin), draws each square of the first kind again on the pin's A1
net, as a li1 rectangle alone, and moves each contact of the second kind to
the nearest point inside its pin with a met1 patch around its old and new
pads. li1 is then A0's everywhere, so its rules hold as in A0. The patches
are checked by the step against the met1 of other nets, the rails and the
cells' own met1 (0.14 um), and the new cut against other contacts (0.19 um).
The fill moved behind this step (``eco/a1_fill.tcl``).

Three earlier versions of the step, each moving A1's contacts to A0's points,
were tried on run 26's routed A1 in a scratch variant. Each was judged by the
XOR and by the kit's KLayout deck on clips of 8 x 8 um around every change,
compared with the same clips of run 26:

- A 0.14 um met1 wire between the old and new pads emptied the XOR, but
  opened a met1 notch (rule m1.2, 2 markers) between the pads at
  ``request_waiting_q/SCD`` and a spacing error (1 marker) at
  ``spare_nand2_307/Y``.
- A patch around both pads emptied the XOR and cleared those three, but broke
  m1.2 (2 markers) at ``spare_sedfxtp_301/D`` against the flop's own met1.
- With a spacing check against other nets' wires and the rails, the step
  still took that patch, since it did not yet read the cells' met1, and found
  no room at ``spare_sedfxtp_288/D``, where the met1 of the DE pin's net now
  crosses A0's point. This version was not run through the deck.

The step as committed moves only the five contacts that leave their pins,
each by 5 to 55 nm, and its clips showed the same markers as run 26's.

.. code-block:: text

   via_return: 273556 contacts in A0, 273580 in A1, 109 only in A0, 133 only in A1
   moved eco_gated_drop_3: 935640 1529830 -> 935585 1529830, patch [(935440, 1529715, 935785, 1529945)]
   moved eco_late_start_n: 675510 1685210 -> 675505 1685210, patch [(675360, 1685095, 675655, 1685325)]
   moved eco_miss_next_1: 937020 1434630 -> 937010 1434630, patch [(936865, 1434515, 937165, 1434745)]
   moved spare_tie_low_302: 1037760 1535950 -> 1037750 1535950, patch [(1037605, 1535835, 1037905, 1536065)]
   moved u_packet_decoder.status_read: 691610 1722950 -> 691605 1722950, patch [(691450, 1722820, 691770, 1723080)]
   via_return: 5 contacts moved inside their pins, 12 squares of A0 drawn again, 0 slivers remain

The full report is ``build/flow/reports/sky130hd/channel_estimator/a1/via_return.txt``.
The rest of A1 is run 26's: the same spares, the same 87 rewired nets, the
same route (273,580 contacts, as in run 26), no antenna net. ``make a1`` took
25 minutes.

Own A1 check
------------

``make check-a1`` on this layout passes every line, the XOR included:

.. code-block:: text

   PASS spares: used 36, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 0
   PASS attribution: 36 of 36 used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone
   PASS size: change a 26 (18 mux2, 8 sedfxtp), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS clock: 0 of 10 used spare flops off their A0 clock leaf
   PASS scan: 0 of 10 used spare flops off their A0 place in a scan chain
   check_a1: PASS
   gds_xor: PASS, 32 layers below mcon equal
   check-a1: PASS

``make check-a1-faults`` planted each of the check's faults in a copy of this
layout. Each failed its own line, which passes on A1 itself:

.. code-block:: text

   PASS a1_new_cell: FAIL spares: used 35, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 1
   PASS a1_non_spare_gate: FAIL spares: used 35, A0 cells with inputs moved 14 (15 pins), A0 outputs left open 1, other cells on changed nets 1
   PASS a1_unattributed_spare: FAIL attribution: 36 of 37 used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone
   PASS a1_thirty_spares: FAIL size: change a 34 (8 inv, 18 mux2, 8 sedfxtp), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS a1_flop_off_leaf: FAIL clock: 1 of 10 used spare flops off their A0 clock leaf
   PASS a1_flop_off_chain: FAIL scan: 1 of 10 used spare flops off their A0 place in a scan chain
   PASS xor of A0 with itself: gds_xor: PASS, 32 layers below mcon equal
   PASS a1_li1_shape: FAIL 67/20: 11304247 and 11304248 shapes, 1 differ, gds_xor: FAIL, 1 of 32 layers below mcon differ
   check_a1_faults: PASS

Sign-off
--------

The whole A1 sign-off (``signoff run signoff/channel_estimator_a1.toml
--record -j 6``, 74 minutes) ran at commit 285a2c3, beside the release run's A0
build:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 481 s
   PASS  antenna      1 of 1 items passed, 517 s
   PASS  electrical   19 of 19 items passed, 550 s
   PASS  slack        36 of 36 items passed, 586 s
   OPEN  frozen       7 of 8 items passed, 701 s
           fail layer/li1: 86 changes: _009960_ (L1M1_PR_MR new at 674.13 1745.39), ... and 81 more [open: tool: ...]
   PASS  clocks       10 of 10 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1614 s
   PASS  lvs          12 of 12 items passed, 2242 s
   PASS  drc          3 of 3 items passed, 3345 s
   PASS  rtl          7 of 7 items passed, 4387 s
   SIGNOFF OPEN channel_estimator-a1 (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record

Every check passes but the frozen check's li1 item, which is now a ``tool:``
row alone: the check compares li1 objects net by net and lists the 86 nets
that have an mcon via where A0 had none, as in run 26, while the merged li1
mask is A0's (the XOR above). The row's wording was narrowed after this run,
under the same item, to say that the check counts nets; the verdict does not
depend on it.

Setup is +0.310 ns at ss in ``func`` (+15.258 ns in ``shift``) and hold
+0.104 ns at ff (0.10372 ns), as in run 26. No slew pin is over the limit
(worst 0.402 ns, at an SRAM address pin), no net breaks an antenna rule, DRC
and LVS are clean. The register skew is 0.795 ns and the port skew 0.419 ns
at ss; the IR drop is 0.12% on VDD and 0.11% on VSS, and the power 85.7 mW.
The RTL comparison of the patched RTL rests 54 of 39,417 compare points on
100,000 random cycles and proves the rest. Density was not checked (the deck's
note), nor the inside of the SRAM macros.

``make views-a1`` built A1's views from this layout in 15 minutes and read
them back. Timed from their own netlist, SDC and SPEF they give setup
+0.310 ns in ``func`` and +15.258 ns in ``shift`` at ss, and hold +0.104 ns
at ff in both modes. The abstract LEF is identical to A0's (run 25), and the
timing models differ from A0's by at most 0.01 ns at ss and ff
(``scripts/liberty_figures.py``).
