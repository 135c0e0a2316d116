Run 31: A1 with its neighbours held
====================================

``make a1`` on run 25's final database in the working build (the A0 of
release 1.1), then the A1 check, its planted faults and the whole A1 sign-off,
with the ECO scripts of the commit that carries this record, less the met1
wire that ``eco/via_return.py`` now draws inside each patch (section
Sign-off). The flow was pinned at 10 threads.
A0 was not rebuilt: ``make a1`` found its stamps current, and its databases
are those of runs 25, 27 and 30.

Cause
-----

Run 30's A1 sign-off was open on the frozen check's li1 item alone, with 86
nets whose li1 objects differ from A0's, and ``signoff/pending`` took it as a
fault of the check. Reading the two DEF files showed two causes in the ECO
itself, not in the check:

- The detailed router rerouted 25 nets that the change does not touch, three
  clock leaves (``clknet_leaf_189``, ``_233`` and ``_238``) and two scan
  enables among them, and moved some of their pin contacts (9 nets on li1,
  for example ``_009960_``, whose contact on the D pin of
  ``outstanding_q[1]`` went from 674.59 1744.37 to 674.13 1745.39).
- The touched nets' contacts landed at the router's own points on their pins,
  and the li1 step moved only those whose square left the pin. The check
  compares contacts by position, so every other moved contact counts as a
  change, even inside the pin.

A trial of the check on run 28's A1 with ``frozen.except`` naming the 87
rewired nets left exactly the 9 neighbours failing, and flagged 10 of the
listed names as matching no change, so the item is judged net by net and the
list must name exactly the nets that change.

Fix
---

Two changes to the ECO (the specification, section Respin):

- ``eco/a1.tcl`` holds every net that the change does not touch while the
  detailed router runs. Each held net gets special wires that draw its A0
  shapes, read from a DEF of the loaded database, and is made special. Its
  guides and stored access points are cleared (the router stops on them with
  DRT-0218 and DRT-0300), and its wire is detached, because the router
  rewrites the wire of every net at its end. After the route the special
  wires go and the wire is attached again, and the script stops if the
  router wrote a wire on a held net. A round trip of hold and release on A0's
  database left its DEF's NETS section unchanged, and the drawn segments and
  vias matched the wire path iterator's on all 78,135 routed nets.
- ``eco/via_return.py`` moves each contact of A1 back to a point where A0 had
  a contact on the same pin, with a met1 patch that joins it to the route.
  Where no patch keeps its spacing, a contact whose square lies inside the
  pin stays. The step now lists the nets whose contacts still differ from
  A0's, and that list is ``frozen.except`` in A1's configuration.
  ``scripts/a1_rewired_nets.py`` (in ``make check-a1``) fails unless the list
  is the step's and names only nets that the change rewires.

The router now routes 87 nets and nothing else:

.. code-block:: text

   A1: 319175 fill shapes removed, 87 nets to route again
   A1: 78467 nets held with 1174779 special shapes, 87 free
   A1: antenna round 0, 1 nets over the ratio
   A1: spare_diode_287      diode                 15.9 um from its loads
   A1: 78467 nets held with 1174779 special shapes, 89 free
   A1: antenna round 1, 0 nets over the ratio
   A1: change a takes 27 spare cells, change b 10, diodes included
   via_return: 273556 contacts in A0, 273581 in A1, 90 only in A0, 115 only in A1
   via_return: 49 contacts moved, 37 not returned to A0's point, 1 squares of A0 drawn again, 0 slivers remain, 68 nets differ from A0 at their contacts

With the neighbours held, one net of change a broke the antenna rule after
the first route, and the script connected the spare diode of cluster 287 to
it, so change a now takes 27 cells. The first detailed route took 36 seconds.
``make a1`` took 19 minutes.

Compared net by net with A0's DEF, every net that the change does not rewire
has the same routing text as in A0, and the 87 rewired nets are run 28's.
The 37 contacts that did not return found no room for a patch, mostly where
another touched net's new met1 now runs past A0's point.

Own A1 check
------------

``make check-a1`` on this layout passes every line:

.. code-block:: text

   PASS spares: used 37, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 0
   PASS attribution: 37 of 37 used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone
   PASS size: change a 27 (18 mux2, 8 sedfxtp, 1 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS clock: 0 of 10 used spare flops off their A0 clock leaf
   PASS scan: 0 of 10 used spare flops off their A0 place in a scan chain
   check_a1: PASS
   gds_xor: PASS, 32 layers below mcon equal
   PASS every listed net is rewired (68 listed, 0 not rewired)
   PASS the list is the report's 68 nets that differ at their contacts (0 not listed, 0 listed but not in the report)
   a1_rewired_nets: PASS
   check-a1: PASS

li1 itself has 26 more shapes in A1 (11,304,273 against 11,304,247, the
contacts' squares), which merge into the same mask. ``make check-a1-faults``
caught each planted fault on its own line, the two new ones on the exception
list included:

.. code-block:: text

   PASS a1_new_cell: FAIL spares: used 36, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 1
   PASS a1_non_spare_gate: FAIL spares: used 36, A0 cells with inputs moved 14 (15 pins), A0 outputs left open 1, other cells on changed nets 1
   PASS a1_unattributed_spare: FAIL attribution: 37 of 38 used spares belong to change a (u_delay_tracker) or b (u_packet_decoder) alone
   PASS a1_thirty_spares: FAIL size: change a 35 (8 inv, 18 mux2, 8 sedfxtp, 1 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS a1_flop_off_leaf: FAIL clock: 1 of 10 used spare flops off their A0 clock leaf
   PASS a1_flop_off_chain: FAIL scan: 1 of 10 used spare flops off their A0 place in a scan chain
   PASS xor of A0 with itself: gds_xor: PASS, 32 layers below mcon equal
   PASS a1_li1_shape: FAIL 67/20: 11304247 and 11304248 shapes, 1 differ, gds_xor: FAIL, 1 of 32 layers below mcon differ
   PASS exception list of A1 itself: a1_rewired_nets: PASS
   PASS except_foreign: FAIL every listed net is rewired (69 listed, 1 not rewired: clk_core)
   PASS except_short: FAIL the list is the report's 68 nets that differ at their contacts (1 not listed: u_response_generator.copy_word_q[1], 0 listed but not in the report)
   check_a1_faults: PASS

The first run of ``make check-a1`` failed its exception line on a check that
the script then made, that no A0 net is missing from A1. The change merges the
net ``spare_sedfxtp_307_Q`` into the flag's net, so the script now counts a
missing A0 net as rewired, and the second run passed.

Sign-off
--------

The whole A1 sign-off (``signoff run signoff/channel_estimator_a1.toml``) on
this layout failed on one check, ``parasitics``, with 30 checks passed. The
frozen check passed all nine items, li1 included, with the exception list
allowing the 68 nets, so the li1 row of ``signoff/pending`` no longer stood
for a fault. Setup was +0.310 ns (0.30963 ns) and hold +0.104 ns
(0.10356 ns), the power 85.683 mW, and the record check passed.

``parasitics`` found 24 nets extracted only in part, all of them nets whose
contact the li1 step had moved (for example ``_019294_``, ``_019295_``,
``_019296_``, ``_043511_`` and ``spare_tie_low_300``). The step joined the
moved contact to the route by a met1 patch alone, a rectangle at the old
point. That joins the pads in the mask, so the XOR, DRC and LVS did not see
it, but extraction follows the route's points, and the new contact stood on
no path from the rest of the net. ``eco/via_return.py`` now also draws a
met1 wire with square ends inside each patch, from the old point through the
patch's corner to the new contact, which adds no mask and gives extraction a
path. The A1 layout with that wire is run 32's.

``make views-a1`` on this layout passed its 37 read-back lines in 15
minutes; its LEF was identical to A0's and its Liberty within 0.0067 ns of
A0's. Those views are superseded by run 32's.

What was not done
-----------------

This is not a release. Release 1.1 (run 30) keeps run 28's A1, whose
sign-off is open on the frozen li1 item. This run was made in a working
build on A0's database of runs 25 and 30, at changes that were not committed
before the machine was replaced, and its build folder and logs went with the
machine: the figures above were copied from them into this record before
that. The 37 contacts that stay off A0's point could return with a narrower
patch, which was not tried.
