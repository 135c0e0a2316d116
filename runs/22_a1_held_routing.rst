Run 22: A1 routed with every other net held, on run 18's A0
===========================================================

.. note::

   The commit that this record names (ede04ce) was lost with the machine
   that made the run, before it reached the repository. The working files
   were recovered from that machine's checkout and committed as fd82199 to
   6359d26. Nothing here could be compared with the lost commit.

The li1 slivers of runs 17 and 20 come from vias that the ECO route moves, on
the touched nets and on the neighbours that the detailed router rips up. This
run tried to route the touched nets alone, with every other net held, as the
ECO notes of ``signoff help closing`` describe for a metal-only change: read
the edited design from DEF in a session of its own, make each other net special with its
shapes as special wiring, route, and splice the new wiring back into the
database. It ran on a copy of run 18's final database in a scratch variant
(``a1dev``), with the A1 script's change a as in commit ede04ce and four trial
scripts (hold, route, splice and finish) that were not committed. It decided
that A1 keeps the ECO route on the whole database for now.

Three forms were tried. Each held every net that was not routed, within 40 um
of the routed nets' pins, as special wiring built from its A0 segments and
vias (about 280,000 shapes), and made the nets further out special with no
wiring.

.. list-table::
   :header-rows: 1

   * - Form
     - Nets routed
     - Detailed route
     - Why it was left
   * - 1
     - all 96 touched nets, A0 wiring kept less the branches to pins that left
     - 122 violations after 7 iterations, then DRT-1231 on ``_091054_/Y``
       with new vias held inside li1 pins
     - nets that kept A0 wiring got no connection to their new pins
   * - 2
     - the 72 nets that gained a pin, from scratch; the 24 that only lost
       pins held with pruned wiring
     - 53 violations after 10 iterations
     - the spare ties' met1 runs, now held, cross the pins that the change
       takes, so new connections short to them
   * - 3
     - as 2, and every net on a spare that the change takes (ties, clock
       leaves, scan enables and chains), 110 nets
     - 45 violations after 15 iterations, 762 at the first
     - no convergence: tie nets against new nets inside the spare clusters,
       and an enable net against a held scan enable at a flop's DE pin

.. code-block:: text

   A1 route: 110 nets to route
   [INFO GRT-0302] Inserted 4 jumpers for 4 nets.
   [INFO DRT-0199]   Number of violations = 762.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 45.
   Short     met1 44 (form 2); srcs: net:eco_miss_enable_2 net:scan_enable_5_15

Held special wiring is also checked shape by shape. A corner of two A0
segments looks like a line end to the router, so it reports end-of-line
spacing against wires that were clean in A0. Layer jumpers on the new global
routes took the antenna faults from 4 nets to none in every form.

The cause lies in A0 as much as in the router. A cluster's tie net runs one
met1 line over all of the cluster's tied pins, so any metal-only change that
takes one of its cells has to move it. Tying each spare input with its own
short stub, whose via lands inside the pin, would leave the rest of the tie in
place. That is for the next build of A0.

Not checked: the XOR of any of these layouts, because none was routed clean.
