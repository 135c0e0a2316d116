Run 34: release 1.2
===================

The release run of release 1.2, at commit 7965fe7: a clean clone of the
repository beside the locked limits, with ``build/`` a link to an empty
folder, on the same machine as run 33 and with the flow pinned at 10 threads.
It is the first release in which A1 is signed off. Commit 7965fe7 differs
from run 33's commit f891d2a only by the proof of the correlator's spacing
and documents, none of which the flow reads.

.. code-block:: text

   make signoff                                            20:23 to 22:31, both lanes passed
     make final                                            20:23 to 21:42, 79 minutes
     A0's lane                                             21:42 to 22:14, 32 minutes
     A1's lane                                             21:42 to 22:31, 49 minutes
   signoff run signoff/channel_estimator.toml --release    22:14 to 22:41, SIGNOFF PASS
   make views                                              22:14 to 22:22, read back
   make views-a1                                           22:31 to 22:38, read back

``make signoff`` took 2 hours 8 minutes. The release sign-off of A0 and A0's
views started once A0's lane had ended, beside A1's lane, and A1's views
after both lanes. Each reads only A0's final database and GDS, which nothing
wrote any more. The release sign-off wrote into a folder of its own
(``--out build/signoff-release``), so A0's lane kept its report. The test
command (``.ci/run``) ran at the same commit in a worktree of its own with an
empty HOME during the first minutes of the flow, and passed in 326 s.

The layouts are the ones signed off before
------------------------------------------

Every A0 database compared is bit for bit that of runs 25, 27, 30, 32 and 33,
and A1's databases are bit for bit run 33's (``sha1sum``):

.. code-block:: text

   file                          run 33                 run 34
   base/2_floorplan.odb          0220c68f687afbd1f0f1   0220c68f687afbd1f0f1
   base/4_cts.odb                9d98257fec2d1158d97c   9d98257fec2d1158d97c
   base/5_route.odb              7973c8aae91e36e9d91d   7973c8aae91e36e9d91d
   base/6_final.odb              5783fcf69c15ba0a0be6   5783fcf69c15ba0a0be6
   base/6_final.def              9a92c0074fd2cd7d6cb1   9a92c0074fd2cd7d6cb1
   a1/6_0_a1_contacts.odb        468255f7ea6465c4e004   468255f7ea6465c4e004
   a1/6_final.odb                a502991a5cc612c8a845   a502991a5cc612c8a845
   a1/6_final.def                b6604ff92ab87e5d41cb   b6604ff92ab87e5d41cb

The GDS files differ from run 33's only in the date fields of the library
and cell headers (686 records, every other record equal). The layout picture
of A0 (``doc/layout.png``, run 25) and the picture of A1's changes
(``doc/a1_changes.png``, run 32) show these layouts.

A0's lane of ``make signoff``
-----------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          12 of 12 items passed, 873 s
   PASS  rtl          7 of 7 items passed, 997 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  faults       6 of 6 items passed, 290 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=85.681 period_ns=13.227 setup_slack_ns=0.30963 hold_slack_ns=0.10331 ...
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

   check_kept_nets: PASS
   check_li1: PASS
   reset_xsim: PASS
   scan_shift_sim: PASS
   spare check: 0 failed    (2.69% of cell area, kit in 270 of 270 squares)
   clock report: 0 failed   (ss and ff)
   floorplan check: 0 failed (utilization 44.9%, height over width 1.520)

Setup is +0.310 ns at ss in ``func`` and hold +0.103 ns at ff, the power
85.7 mW, the die 4,093,410 um2. The IR drop is 0.123% on VDD (2.21 mV, at
``u_phasor_table.u_macro_1``) and 0.112% on VSS (2.02 mV, at
``u_delay_line.u_macro_1``). The targets table read skew over all registers
of 0.809 ns at ss and 0.338 ns at ff, and SRAM clock pins +0.045 to
+0.339 ns from the register mean at ss.

A1's lane of ``make signoff``
-----------------------------

.. code-block:: text

   A1: 78467 nets held with 1174779 special shapes, 87 free
   A1: antenna round 0, 1 nets over the ratio
   A1: antenna round 1, 0 nets over the ratio
   A1: change a takes 27 spare cells, change b 10, diodes included
   via_return: 49 contacts moved, 37 not returned to A0's point, 1 squares of A0 drawn again, 0 slivers remain, 68 nets differ from A0 at their contacts

   PASS  lock         1 of 1 items passed, 0 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  frozen       9 of 9 items passed, 362 s
   PASS  ir           2 of 2 items passed, 666 s
   PASS  lvs          12 of 12 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  rtl          7 of 7 items passed, 1830 s
   figures: ... synth_cells=63036 ... power_mw=85.683 period_ns=13.227 setup_slack_ns=0.30963 hold_slack_ns=0.10356 ...
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults

   PASS spares: used 37, A0 cells with inputs moved 11 (11 pins), A0 outputs left open 1, other cells on changed nets 0
   PASS size: change a 27 (18 mux2, 8 sedfxtp, 1 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS clock: 0 of 10 used spare flops off their A0 clock leaf
   PASS scan: 0 of 10 used spare flops off their A0 place in a scan chain
   check_a1: PASS
   gds_xor: PASS, 32 layers below mcon equal
   a1_rewired_nets: PASS
   check-a1: PASS
   check_a1_faults: PASS    (9 planted faults, each failing its own line; A0 against itself and A1's own exception list pass)

Setup is +0.310 ns and hold +0.104 ns, the IR drop that of A0, no slew pin or
antenna net over, DRC and LVS clean, the frozen check passed with the 68
rewired nets as its listed exceptions, and the XOR through li1 is empty.

Release sign-off of A0
----------------------

``signoff run signoff/channel_estimator.toml --release`` judged the same
layout with the release bars, under which nothing may be open. Its report
gives ``"release": true`` and no check left out, and its figures are those of
A0's lane:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  lvs          12 of 12 items passed, 873 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  faults       6 of 6 items passed, 290 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

Views
-----

``make views`` and ``make views-a1`` built both revisions' views from the
release commit and read them back, 37 lines passed and none failed for each.
Timed from their own netlist, SDC and SPEF, A0's views give setup +0.310 ns in
``func`` and +15.258 ns in ``shift`` at ss and hold +0.103 ns at ff in both
modes, A1's the same with hold +0.104 ns. Each revision's LEF, netlists,
Liberty and SDC files are byte for byte run 33's, the SPEF files differ only
in their date line, and A1's LEF is A0's. A1's timing models are within
0.01 ns of A0's (``scripts/liberty_figures.py``).

Release sign-off of A1 and the module proofs
--------------------------------------------

After the release run, ``signoff run signoff/channel_estimator_a1.toml
--release`` judged A1 in the same clone with the release bars (22:44 to
23:15, 31 minutes). Its report gives ``"release": true`` and no check left
out, with setup +0.310 ns (0.309631) and hold +0.104 ns (0.10356):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        36 of 36 items passed, 149 s
   PASS  frozen       9 of 9 items passed, 371 s
   PASS  lvs          12 of 12 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1454 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults

Beside it, ``make prove-survivors`` ran at the release commit in the main
checkout and ended in ``prove_survivors: PASS`` after 31 minutes, every proof
closed by induction and every negative copy caught.

Not checked here
----------------

Density per window (the kit has no such rule, and its deck bounds each metal
over the whole die only) and the inside of the SRAM macros (black boxes to
DRC and LVS).
