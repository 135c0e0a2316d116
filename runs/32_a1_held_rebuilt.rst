Run 32: A0 rebuilt on a new machine, A1 with its neighbours held
================================================================

The build machine was replaced, and its build folder with it. ``build/`` was
a link to an empty folder when ``make final`` started at 11:29, on a checkout
whose flow files were those of commit 2d339cd (the commit was made during the
run; it changed only the ECO scripts, A1's configuration and documents, none
of which A0's stages read). The flow was pinned at 10 threads. Then, each by
hand rather than through ``make signoff``: ``make signoff-a0`` (A0's lane),
``make a1`` (A1's synthesis, ``make eco-synth``, had been built beside A0's
flow), ``signoff run signoff/channel_estimator_a1.toml``, ``make check-a1``
and ``make check-a1-faults``.

.. code-block:: text

   make final                 11:29 to 14:38, 189 minutes
   make signoff-a0            15:24, ended before 16:37
   make a1                    15:23 to 15:46, 23 minutes
   A1 sign-off                16:33 to 17:32, SIGNOFF PASS
   make check-a1, faults      from 16:34, both PASS

A0 is run 25's again
--------------------

Every A0 database compared is bit for bit that of runs 25, 27 and 30
(``sha1sum``): ``2_floorplan.odb`` 0220c68f687afbd1f0f1, ``4_cts.odb``
9d98257fec2d1158d97c, ``5_route.odb`` 7973c8aae91e36e9d91d, ``6_final.odb``
5783fcf69c15ba0a0be6. A0's lane ended as in run 30:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 497 s
   PASS  lvs          12 of 12 items passed, 1931 s
   PASS  rtl          7 of 7 items passed, 2350 s
   PASS  drc          3 of 3 items passed, 2985 s
   PASS  faults       6 of 6 items passed, 410 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=85.681 period_ns=13.227 setup_slack_ns=0.30963 hold_slack_ns=0.10331 ...
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels
   check_kept_nets: PASS
   check_li1: PASS
   reset_xsim: PASS
   scan_shift_sim: PASS
   spare check: 0 failed
   floorplan check: 0 failed

The targets table read skew over all registers 0.809 ns at ss and 0.338 ns
at ff, and the SRAM clock pins +0.045 to +0.339 ns from the register mean at
ss.

A1
--

``make a1`` ran the ECO of run 31 with the met1 wire inside each contact
patch (``eco/via_return.py``). The ECO log gives the same lines as run 31:

.. code-block:: text

   A1: 78467 nets held with 1174779 special shapes, 87 free
   A1: antenna round 0, 1 nets over the ratio
   A1: spare_diode_287      diode                 15.9 um from its loads
   A1: antenna round 1, 0 nets over the ratio
   A1: change a takes 27 spare cells, change b 10, diodes included
   via_return: 49 contacts moved, 37 not returned to A0's point, 1 squares of A0 drawn again, 0 slivers remain, 68 nets differ from A0 at their contacts

The 68 nets that differ are exactly the exception list committed from run
31. The A1 check and its faults:

.. code-block:: text

   PASS size: change a 27 (18 mux2, 8 sedfxtp, 1 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS clock: 0 of 10 used spare flops off their A0 clock leaf
   PASS scan: 0 of 10 used spare flops off their A0 place in a scan chain
   check_a1: PASS
   PASS 67/20: 11304247 and 11304273 shapes, 0 differ
   a1_rewired_nets: PASS
   check-a1: PASS
   check_a1_faults: PASS

The XOR passed all 32 layers below mcon. A1's whole sign-off passed, with
``parasitics`` and ``frozen``, the two that run 31 failed or run 30 left
open:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 285 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  antenna      1 of 1 items passed, 406 s
   PASS  frozen       9 of 9 items passed, 628 s
   PASS  routing      6 of 6 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1221 s
   PASS  lvs          12 of 12 items passed, 1930 s
   PASS  drc          3 of 3 items passed, 2840 s
   PASS  rtl          7 of 7 items passed, 3515 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=63036 ... power_mw=85.683 period_ns=13.227 setup_slack_ns=0.30963 hold_slack_ns=0.10356 ...
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults

Setup is +0.310 ns at ss and hold +0.104 ns at ff, as in run 28. The layout
picture of A1's changes (``make pictures``, specification section Respin) was
drawn from this layout.

What was not done
-----------------

This is not a release and not one ``make signoff``: the lanes' parts were run
by hand, and A0's flow started before the commit that it is recorded against.
The views of both revisions were not built in this run. Release 1.1 (run 30) keeps run 28's A1.
