Run 33: one make signoff at f891d2a, without the lock
=====================================================

The first ``make signoff`` from an empty build folder at a commit that holds
A1 with its neighbours held and the patch wire (commit f891d2a, whose flow and
ECO files are those of 2d339cd). It ran in a clean clone whose folder has no
locked limits beside it, on a faster build machine than runs 25 to 32, with
the flow pinned at 10 threads. The release sign-off and the views of both
revisions followed, in the way of run 30.

.. code-block:: text

   make signoff                                            18:14 to 20:14, both lanes passed
     make final                                            18:14 to 19:27, 73 minutes
     A0's lane                                             19:27 to 19:57
     A1's lane                                             19:27 to 20:14
   signoff run signoff/channel_estimator.toml --release    19:57 to 20:23, SIGNOFF PASS
   make views                                              19:57 to 20:05, read back
   make views-a1                                           20:14 to 20:21, read back

Every A0 database compared is bit for bit that of runs 25, 27, 30 and 32
(``sha1sum``): ``2_floorplan.odb`` 0220c68f687afbd1f0f1, ``4_cts.odb``
9d98257fec2d1158d97c, ``5_route.odb`` 7973c8aae91e36e9d91d, ``6_final.odb``
5783fcf69c15ba0a0be6. A1's ECO printed the same lines as run 32:

.. code-block:: text

   A1: 78467 nets held with 1174779 special shapes, 87 free
   A1: antenna round 0, 1 nets over the ratio
   A1: change a takes 27 spare cells, change b 10, diodes included
   via_return: 49 contacts moved, 37 not returned to A0's point, 1 squares of A0 drawn again, 0 slivers remain, 68 nets differ from A0 at their contacts

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS channel_estimator: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS channel_estimator-a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS channel_estimator: 30 passed; not applicable: lock, frozen, rebuilt, levels   (--release)

The ``lock`` check was not applicable in all three, because no locked limits
lay beside this clone's folder. Every other check passed in all three runs, and so did A0's own checks
(kept nets, li1, four-state reset, scan shift, spares 2.69% with the kit in
270 of 270 squares, floorplan), the A1 check (XOR through li1 empty, 32 layers
equal) and its nine planted faults. The figures are those of run 32: setup
+0.310 ns (0.30963) for both, hold +0.103 ns (0.10331) for A0 and +0.104 ns
(0.10356) for A1, power 85.7 mW. The views read back 37 lines each, none
failed.

Why it is not the release
-------------------------

The sign-off command compares the project's copy of the locked limits with
the lock only where the lock lies beside the checkout, and this clone's
folder had none, so the ``lock`` check was not made. Run 34 repeats the run from a clone beside the lock, at a commit
that also carries the spacing proof. The layouts are the same, so run 33
stands as a second reproduction of them and as the time of ``make signoff``
on this machine (2 hours).
