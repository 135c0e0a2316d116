Run 27: release 1.0
===================

The release run of release 1.0, at commit eb5b2b4: a clean clone of the
repository in a folder of its own, with ``build/`` a link to an empty folder,
on the same machine as runs 25 and 26.

.. code-block:: text

   make signoff                                            18:43 to 23:51, failed on the A1 check's XOR line
   signoff run signoff/channel_estimator.toml --release    23:14 to 00:11, SIGNOFF PASS
   make views                                              23:14 to 23:28, read back
   make views-a1                                           00:11 to 00:24, read back

``make signoff`` took 5 hours 8 minutes. It built A0 to GDS (``make final``,
189 minutes at 10 threads, while the trials, build, sign-off and views of run
28 shared the machine), then ran its two lanes side by side from 21:52: A0's whole sign-off
and own checks, and A1's synthesis, build, sign-off, check and planted
faults. The release sign-off of A0 and A0's views started as soon as A0's
lane had ended (23:14), beside A1's lane, and A1's views after ``make
signoff`` had ended. Each reads only A0's final database and GDS, which
nothing wrote any more. A0's lane kept its sign-off folder under another name
before the release sign-off emptied it.

A0 from one commit, a second time
---------------------------------

Every stage database of A0 is bit for bit that of run 25 (the sha1 sums that
the flow prints, and ``sha1sum`` of the final database and DEF). The final GDS
differs from run 25's only in the date fields of its library and structure
records (1 BGNLIB and 685 BGNSTR records of 14,977,590 differ), which a
record-by-record comparison showed.

.. code-block:: text

   Log                        Elapsed/s Peak Memory/MB  sha1sum .odb [0:20)
   2_4_floorplan_pdn                  9            345 0220c68f687afbd1f0f1
   3_5_place_dp                      69            633 f30a9032335b0d0008cd
   4_1_cts                          235           1144 9d98257fec2d1158d97c
   5_1_grt                         1008           2549 e15f56f21c4e4c5e7e67
   5_2_route                       2671           5959 4a52d0af9ae2eb0815dc
   6_1_fill                          29            743 5783fcf69c15ba0a0be6

A0's lane of ``make signoff``
-----------------------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 275 s
   PASS  electrical   19 of 19 items passed, 406 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  clocks       10 of 10 items passed, 756 s
   PASS  ir           2 of 2 items passed, 1630 s
   PASS  lvs          12 of 12 items passed, 2705 s
   PASS  rtl          7 of 7 items passed, 3156 s
   PASS  drc          3 of 3 items passed, 3790 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 539 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

   check_kept_nets: PASS
   check_li1: PASS
   reset_xsim: PASS
   scan_shift_sim: PASS     (chains 0 to 2: 1,665 flops, 3 to 7: 1,664)
   spare check: 0 failed    (2.69% of cell area, kit in 270 of 270 squares)
   floorplan check: 0 failed (utilization 44.9%, height over width 1.520)

Setup is +0.310 ns at ss in ``func`` (+15.258 ns in ``shift``) and hold
+0.103 ns at ff, the die 4,093,410 um2, the power 85.7 mW, as in run 25. The
record check compared the main figures with ``runs/signoff.csv`` and passed
(17 items). The targets table (``build/targets.rst``) read the clock reports:
skew over all registers 0.809 ns at ss and 0.338 ns at ff, SRAM clock pins
+0.045 to +0.339 ns from the register mean at ss.

A1's lane of ``make signoff``
-----------------------------

A1's synthesis, ``make a1`` (at the release commit, without the li1 step of
run 28), its whole sign-off, the A1 check and its planted faults:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 354 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  antenna      1 of 1 items passed, 588 s
   PASS  equiv        6 of 6 items passed, 588 s
   OPEN  frozen       7 of 8 items passed, 937 s
           fail layer/li1: 86 changes: _009960_ (L1M1_PR_MR new at 674.13 1745.39), ... [open: ...]
   PASS  ir           2 of 2 items passed, 1648 s
   PASS  lvs          12 of 12 items passed, 2570 s
   PASS  drc          3 of 3 items passed, 3690 s
   PASS  rtl          7 of 7 items passed, 4452 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN channel_estimator-a1 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults

   PASS spares: used 36, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 0
   PASS size: change a 26 (18 mux2, 8 sedfxtp), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   check_a1: PASS
   FAIL 67/20: 11304247 and 11304271 shapes, 17 differ
   gds_xor: FAIL, 1 of 32 layers below mcon differ
   check-a1: FAIL
   check_a1_faults: PASS

   signoff: FAIL
   make: *** [Makefile:203: signoff] Error 1

A1 is run 26's (the same spares, 87 rewired nets and 17 li1 slivers; its li1
XOR counts 11,304,271 shapes against A0's 11,304,247, as in run 26). Setup is
+0.310 ns and hold +0.104 ns (0.10372 ns). The frozen li1 item is open under
the two pending rows of the release commit, and the A1 check fails its XOR
line, so ``make signoff`` exits with a failure, on that line alone. Run 28
closes the XOR with the li1 step after the release.

Release sign-off of A0
----------------------

``signoff run signoff/channel_estimator.toml --release`` (57 minutes, from
23:14, beside A1's lane) judged the same layout with the release bars, under
which nothing may be open. Its report gives ``"release": true`` and no check
left out:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 260 s
   PASS  electrical   19 of 19 items passed, 444 s
   PASS  slack        36 of 36 items passed, 453 s
   PASS  lvs          12 of 12 items passed, 1875 s
   PASS  drc          3 of 3 items passed, 2964 s
   PASS  faults       6 of 6 items passed, 464 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

The figures are those of A0's lane: setup +0.310 ns, hold +0.103 ns, power
85.7 mW, die 4,093,410 um2.

Views
-----

``make views`` and ``make views-a1`` built both revisions' views from the
release commit into ``build/views/a0`` and ``build/views/a1`` of this
checkout (14 and 13 minutes) and read them back: 37 lines passed and none
failed for each. Timed from their own netlist, SDC and SPEF, A0's views give
setup +0.310 ns in ``func`` and +15.258 ns in ``shift`` at ss and hold
+0.103 ns at ff in both modes, A1's the same with hold +0.104 ns. A0's LEF,
netlist and three Liberty files are byte for byte those of run 25's views.
A1's LEF is A0's, and its Liberty main figures at ss and ff equal those of
run 28's A1 views (``scripts/liberty_figures.py``).

Not checked here: density (the deck's note), the inside of the SRAM macros.
