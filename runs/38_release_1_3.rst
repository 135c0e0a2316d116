Run 38: release 1.3
===================

The release run of release 1.3, at commit 8ad63a5: a clean clone of the
repository beside the locked limits, with ``build/`` a link to an empty
folder and the flow at 10 threads, on the same machine as run 37. It repeats
run 37 in one piece, with A1 built at the same commit as A0. Its flow
overlapped the end of run 37 (A1's rebuild, sign-off and views), in which one
sign-off was killed for lack of memory. This run lost no process.

.. code-block:: text

   make signoff                                            03:50 to 06:04, both lanes passed
     make final                                            03:50 to 05:14, 84 minutes
     A0's lane                                             05:14 to 05:44, 30 minutes
     A1's lane                                             05:14 to 06:04, 50 minutes
   signoff run signoff/channel_estimator.toml --release    05:44 to 06:16, SIGNOFF PASS
   make views                                              05:44 to 05:52, read back
   make views-a1                                           06:04 to 06:13, read back
   signoff run signoff/channel_estimator_a1.toml --release 06:16 to 06:53, SIGNOFF PASS

``make signoff`` took 2 hours 14 minutes. Every database compared is bit for bit that
of run 37 (A0 from its clean clone at 2a71526, A1 from its rebuild at
8ad63a5):

.. code-block:: text

   file                          run 37                 run 38
   base/2_floorplan.odb          0220c68f687afbd1f0f1   0220c68f687afbd1f0f1
   base/4_cts.odb                10c2bff361c52c52cc23   10c2bff361c52c52cc23
   base/5_route.odb              4725fd7ae0e328579efe   4725fd7ae0e328579efe
   base/6_final.odb              33631f8eea4b50de0726   33631f8eea4b50de0726
   base/6_final.def              177488463bd5067668b2   177488463bd5067668b2
   a1/6_0_a1_contacts.odb        cf3a8e4c409dfb0d5154   cf3a8e4c409dfb0d5154
   a1/6_final.odb                46ff3f9e45cbd2647131   46ff3f9e45cbd2647131
   a1/6_final.def                80a46f7a7e92317f2c47   80a46f7a7e92317f2c47

The views of both revisions are run 37's (LEF, netlists, Liberty and SDC byte
for byte, the SPEF apart from its date line), and 37 read-back lines passed
for each.

Since the layouts are run 37's, so are all figures: setup +0.298 ns at ss
and hold +0.074 ns at ff for both revisions, register skew 0.557 ns at ss and
0.197 ns at ff, IR drop 0.123% and 0.112%, the XOR through li1 empty, and 27
and 10 spares for the two changes. The verdicts:

.. code-block:: text

   A0's lane
   PASS  slack        36 of 36 items passed, 196 s
   PASS  lvs          12 of 12 items passed, 892 s
   PASS  drc          3 of 3 items passed, 1311 s
   PASS  faults       6 of 6 items passed, 260 s
   figures: ... power_mw=85.647 period_ns=13.227 setup_slack_ns=0.29846 hold_slack_ns=0.07362 ...
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels
   check_kept_nets: PASS
   check_li1: PASS
   reset_xsim: PASS
   scan_shift_sim: PASS
   spare check: 0 failed
   clock report: 0 failed
   floorplan check: 0 failed

   A1's lane
   via_return: 63 contacts moved, 32 not returned to A0's point, 3 squares of A0 drawn again, 0 slivers remain, 64 nets differ from A0 at their contacts, 1 met1 holes filled, 0 left open
   PASS  frozen       9 of 9 items passed, 330 s
   PASS  routing      6 of 6 items passed, 546 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 1801 s
   figures: ... power_mw=85.649 period_ns=13.227 setup_slack_ns=0.29846 hold_slack_ns=0.073758 ...
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults
   PASS size: change a 27 (18 mux2, 8 sedfxtp, 1 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), ...
   gds_xor: PASS, 32 layers below mcon equal
   check-a1: PASS
   check_a1_faults: PASS
   signoff: both lanes passed

   release sign-off of A0
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels


   release sign-off of A1
   PASS  rtl          7 of 7 items passed, 2212 s
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults

Not checked in this run: the GDS files were not compared with run 37's. The test
command last ran at commit 2a71526 (run 37); commit 8ad63a5 changes only A1's
contact step and documents, which it does not run.
