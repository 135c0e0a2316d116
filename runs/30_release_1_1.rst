Run 30: release 1.1
===================

The release run of release 1.1, at commit 8302b1b: a clean clone of the
repository in a folder of its own, with ``build/`` a link to an empty folder,
on the same machine as runs 25 to 29. It is the first ``make signoff`` from an
empty build folder at a commit that carries the li1 step of A1 (commit
5df0a6e).

.. code-block:: text

   make signoff                                            00:52 to 05:28, both lanes passed
   signoff run signoff/channel_estimator.toml --release    05:01 to 05:56, SIGNOFF PASS
   make views                                              05:02 to 05:18, read back
   make views-a1                                           05:56 to 06:09, read back

``make signoff`` took 4 hours 35 minutes. It built A0 to GDS (``make final``, 168
minutes at 10 threads), then ran its two lanes side by side from 03:40: A0's
whole sign-off and own checks (69 minutes), and A1's synthesis, build,
sign-off, check and planted faults (108 minutes). The release sign-off of
A0 and A0's views started once A0's lane had ended, beside A1's lane, and A1's
views after both. Each reads only A0's final database and GDS, which nothing
wrote any more. A0's lane kept its sign-off folder under another name before
the release sign-off emptied it.

Both layouts are the ones signed off before
-------------------------------------------

Every stage database of A0 is bit for bit that of runs 25 and 27 (``sha1sum``
of the databases, the final DEF and the final netlist), and every database of
A1 is bit for bit that of run 28, through the li1 step and the fill. A1's
synthesis differs from run 28's only in the source paths that Yosys writes
into its attributes.

.. code-block:: text

   file                          run 25 / 28            run 30
   base/2_floorplan.odb          0220c68f687afbd1f0f1   0220c68f687afbd1f0f1
   base/4_cts.odb                9d98257fec2d1158d97c   9d98257fec2d1158d97c
   base/5_route.odb              7973c8aae91e36e9d91d   7973c8aae91e36e9d91d
   base/6_final.odb              5783fcf69c15ba0a0be6   5783fcf69c15ba0a0be6
   a1/6_0_a1_contacts.odb        1e29397b15ad44f04498   1e29397b15ad44f04498
   a1/6_final.odb                3547d11ef6c392b69a43   3547d11ef6c392b69a43
   a1/6_final.def                4cd69840ac0f94788e95   4cd69840ac0f94788e95

So the density runs of run 29, made on the layouts of runs 25 and 28, hold for
this release too.

A0's lane of ``make signoff``
-----------------------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 266 s
   PASS  electrical   19 of 19 items passed, 449 s
   PASS  slack        36 of 36 items passed, 464 s
   PASS  clocks       10 of 10 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1343 s
   PASS  lvs          12 of 12 items passed, 2165 s
   PASS  rtl          7 of 7 items passed, 2642 s
   PASS  drc          3 of 3 items passed, 3205 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 436 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

   check_kept_nets: PASS
   check_li1: PASS
   reset_xsim: PASS
   scan_shift_sim: PASS     (chains 0 to 2: 1,665 flops, 3 to 7: 1,664)
   spare check: 0 failed    (2.69% of cell area, kit in 270 of 270 squares)
   floorplan check: 0 failed (utilization 44.9%, height over width 1.520)

Setup is +0.310 ns at ss in ``func`` (0.30963 ns) and hold +0.103 ns at ff
(0.10331 ns), the die 4,093,410 um2, the power 85.7 mW, as in runs 25 and 27.
The targets table read the clock reports: skew over all registers 0.809 ns at
ss and 0.338 ns at ff, SRAM clock pins +0.184 to +0.339 ns from the register
mean at ss.

A1's lane of ``make signoff``
-----------------------------

.. code-block:: text

   via_return: 5 contacts moved inside their pins, 12 squares of A0 drawn again, 0 slivers remain

   PASS  electrical   19 of 19 items passed, 505 s
   PASS  slack        36 of 36 items passed, 516 s
   PASS  antenna      1 of 1 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 482 s
   OPEN  frozen       7 of 8 items passed, 755 s
           fail layer/li1: 86 changes: _009960_ (L1M1_PR_MR new at 674.13 1745.39), ... [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1381 s
   PASS  lvs          12 of 12 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 3118 s
   PASS  rtl          7 of 7 items passed, 4048 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN channel_estimator-a1 (not signed off): 30 passed; open: frozen; not applicable: rebuilt, levels, faults

   PASS spares: used 36, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 0
   PASS size: change a 26 (18 mux2, 8 sedfxtp), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   check_a1: PASS
   gds_xor: PASS, 32 layers below mcon equal
   check-a1: PASS
   check_a1_faults: PASS    (7 planted faults, each failing its own line; the XOR of A0 with itself passes)

A1 is run 28's: setup +0.310 ns (0.30963 ns), hold +0.104 ns (0.10372 ns),
no slew pin over the limit, no antenna net, DRC and LVS clean, power
85.7 mW, and the XOR through li1 empty. Its verdict is open on the frozen
check's li1 item alone, the ``tool:`` row of ``signoff/pending`` (run 29
shows why).

Release sign-off of A0
----------------------

``signoff run signoff/channel_estimator.toml --release`` (55 minutes, from
05:01, beside A1's lane) judged the same layout with the release bars, under
which nothing may be open. Its report gives ``"release": true`` and no check
left out:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 294 s
   PASS  electrical   19 of 19 items passed, 512 s
   PASS  slack        36 of 36 items passed, 518 s
   PASS  lvs          12 of 12 items passed, 1870 s
   PASS  drc          3 of 3 items passed, 2860 s
   PASS  faults       6 of 6 items passed, 420 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

The figures are those of A0's lane: setup +0.310 ns, hold +0.103 ns, power
85.7 mW, die 4,093,410 um2.

The release sign-off started 12 minutes after A0's lane had ended, because
the run's script waited on a process name that the parent of both lanes also
carried. A second script then started it, A0's views and A1's views from the same
checkout.

Views
-----

``make views`` and ``make views-a1`` built both revisions' views from the
release commit into ``build/views/a0`` and ``build/views/a1`` of this
checkout (16 and 13 minutes) and read them back: 37 lines passed and none
failed for each. Timed from their own netlist, SDC and SPEF, A0's views give
setup +0.310 ns in ``func`` and +15.258 ns in ``shift`` at ss and hold
+0.103 ns at ff in both modes, A1's the same with hold +0.104 ns. A0's LEF,
both netlists, the three Liberty files and both SDC files are byte for byte
those of runs 25 and 27, and its SPEF files differ only in their date line.
A1's views compare with run 28's in the same way, and its LEF is A0's.

Not checked here: density in this run (run 29 checked it on the same
layouts), the inside of the SRAM macros.
