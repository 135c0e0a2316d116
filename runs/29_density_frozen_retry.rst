Run 29: metal density, and the frozen li1 item again
====================================================

Three partial sign-off runs on the layouts of runs 25 (A0, the layout of
release 1.0) and 28 (A1), with signoff 1.6d, in the working build, while run
30, the release run of release 1.1, used 10 threads beside them:

.. code-block:: text

   signoff run <A1 configuration> --only frozen --out build/signoff/a1-frozen-retry            3.6 min
   signoff run <A0 configuration, density = true> --only drc -j 2 --out build/signoff/density-a0   39 min
   signoff run <A1 configuration, density = true> --only drc -j 2 --out build/signoff/density-a1   36 min

The density runs read scratch copies of the two configurations with
``[decks] density = true`` added and nothing else changed. The committed
configurations carry that setting from the commit of this record on.

Metal density
-------------

Until now the sign-off's DRC ran the kit's main deck alone, and the README
listed density as not checked. With the density deck added, the DRC of both
revisions passed, with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2336 s          (A0; A1: 2130 s)
           pass deck: ran 236 KLayout rules, density; markers in .../density-a0/drc
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The deck takes the share of the die that each layer, fill included, leaves
free and wants at least 0.4 of it:

=====  ===============  ===============
layer  A0, free share   A1, free share
=====  ===============  ===============
li1    0.803            0.803
met1   0.781            0.781
met2   0.844            0.844
met3   0.884            0.884
met4   0.838            0.838
met5   0.885            0.885
=====  ===============  ===============

So every layer covers between 12 and 22% of the die, well under the 60% bound.
The deck sets no lower bound and no window, so a minimum density per window,
if the foundry asks for one, is not checked here.

The frozen li1 item
-------------------

The frozen check of A1 was run again on run 28's layout to see whether the
command still reports li1 net by net. It does, with the same 86 nets as in
run 28:

.. code-block:: text

   OPEN  frozen       7 of 8 items passed, 211 s
           fail layer/li1: 86 changes: _009960_ (L1M1_PR_MR new at 674.13 1745.39), ... and 81 more [open: tool: ...]
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=111

The item stays a ``tool:`` row in ``signoff/pending``. The GDS XOR through
li1 (``make check-a1``) stays the measure for the target, and was empty in
run 28.
