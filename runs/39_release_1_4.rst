Run 39: release 1.4
===================

The release run of release 1.4, at commit 9c46b81: a clean clone of the
repository beside the locked limits, with ``build/`` a link to an empty
folder and the flow at 10 threads. Release 1.4 changes two things against
release 1.3.

The timing models are written from the constraints without any driving
cell. Release 1.3 took only the clock port's ``clkbuf_4`` off and kept the
``buf_2`` on the data inputs. ``write_timing_model`` counts that driver's
delay into the input's setup and hold figures, and the chip counts its own
driver again, so a hold figure came out too low by the ``buf_2``'s delay into
the pin's net. Where the net is long this is large. Written from release
1.3's database both ways, one corner a session, the models differ on the 72
timed inputs only:

.. code-block:: text

   corner         hold figures rise by    setup figures fall by   largest
   ss_100C_1v60   0.033 to 0.545 ns       0.033 to 0.545 ns       sample_in_data[6]
   ff_n40C_1v95   0.012 to 0.168 ns       0.012 to 0.168 ns       sample_in_data[6]

``sample_in_data[6]`` has a pin capacitance of 0.066 pF in the model,
because its net runs 266 um from the pin to its input buffer
(``input195``, a ``clkdlybuf4s15_1``). The clock insertion and the
clock-to-output tables are unchanged.

The clock balance step after the tree fixes design review findings R24, R25,
R27 and R29. None of their failing cases occurs on this tree, and the tree
stage gave run 37's database bit for bit, first in a scratch build from run
38's placement and then in this run.

.. code-block:: text

   make signoff                                            07:12 to 09:18, both lanes passed
     make final                                            07:12 to 08:30, 78 minutes
     A0's lane                                             08:30 to 09:01, 31 minutes
     A1's lane                                             08:30 to 09:18, 48 minutes
   signoff run signoff/channel_estimator.toml --release    09:01 to 09:28, SIGNOFF PASS
   make views                                              09:01 to 09:08, read back
   make views-a1                                           09:18 to 09:25, read back
   signoff run signoff/channel_estimator_a1.toml --release 09:28 to 09:59, SIGNOFF PASS

``make signoff`` took 2 hours 6 minutes. Every database compared is bit for
bit that of runs 37 and 38 (``sha1sum``):

.. code-block:: text

   file                          run 38                 run 39
   base/2_floorplan.odb          0220c68f687afbd1f0f1   0220c68f687afbd1f0f1
   base/4_cts.odb                10c2bff361c52c52cc23   10c2bff361c52c52cc23
   base/5_route.odb              4725fd7ae0e328579efe   4725fd7ae0e328579efe
   base/6_final.odb              33631f8eea4b50de0726   33631f8eea4b50de0726
   base/6_final.def              177488463bd5067668b2   177488463bd5067668b2
   a1/6_0_a1_contacts.odb        cf3a8e4c409dfb0d5154   cf3a8e4c409dfb0d5154
   a1/6_final.odb                46ff3f9e45cbd2647131   46ff3f9e45cbd2647131
   a1/6_final.def                80a46f7a7e92317f2c47   80a46f7a7e92317f2c47

The GDS views of both revisions were compared with run 38's record by record,
with the dates of the library and structure headers left out, and are equal.
The LEF, both netlists and both SDC files of each revision are run 38's byte
for byte. The Liberty files are new, as intended. A1's LEF is A0's, and A1's
models differ from A0's by at most 0.010 ns. The read-back passed for each
revision with the same lines as in run 38.

Since the layouts are run 37's, so are all layout figures: setup +0.298 ns
at ss and hold +0.074 ns at ff for both revisions, register skew 0.557 ns at
ss and 0.197 ns at ff, port-register skew 0.318 ns, IR drop 0.123%, the XOR
through li1 empty, and 27 and 10 spares for the two changes. The verdicts:

.. code-block:: text

   A0's lane
   PASS  slack        36 of 36 items passed, 179 s
   PASS  lvs          12 of 12 items passed, 878 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  faults       6 of 6 items passed, 238 s
   figures: ... power_mw=85.647 period_ns=13.227 setup_slack_ns=0.29846 hold_slack_ns=0.07362 ...
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels
   check_kept_nets: PASS
   check_li1: PASS
   reset_xsim: PASS
   scan_shift_sim: PASS
   PASS spare area 25114 um2 is 2.68% of 937649 um2 standard cells, bounds 2 to 4%
   PASS 270 of 270 squares of rows hold a nand2, nor2, inv, mux2 and sedfxtp spare
   spare check: 0 failed
   Skew over all registers (ns)            0.557
   clock report: 0 failed
   floorplan check: 0 failed

   A1's lane
   via_return: 63 contacts moved, 32 not returned to A0's point, 3 squares of A0 drawn again, 0 slivers remain, 64 nets differ from A0 at their contacts, 1 met1 holes filled, 0 left open
   PASS  frozen       9 of 9 items passed, 328 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  drc          3 of 3 items passed, 1381 s
   PASS  rtl          7 of 7 items passed, 1737 s
   figures: ... power_mw=85.649 period_ns=13.227 setup_slack_ns=0.29846 hold_slack_ns=0.073758 ...
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults
   PASS size: change a 27 (18 mux2, 8 sedfxtp, 1 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), ...
   gds_xor: PASS, 32 layers below mcon equal
   check-a1: PASS
   check_a1_faults: PASS
   signoff: both lanes passed

   release sign-off of A0
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

   release sign-off of A1
   PASS  frozen       9 of 9 items passed, 297 s
   PASS  rtl          7 of 7 items passed, 1859 s
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults

The main figures of the new models, as ``scripts/liberty_figures.py`` reads
them (A0; A1's differ by at most 0.01 ns):

.. code-block:: text

   corner        clock insertion  largest setup    largest hold                 clock to output
   ss_100C_1v60  4.53, 5.11       1.18 (scan_en)   3.84 (sample_in_data[5])     5.80 to 10.50 (scan_out[7])
   tt_025C_1v80  2.55, 2.83       0.64 (scan_en)   2.20 (sample_in_data[5])     3.23 to 5.68 (scan_out[7])
   ff_n40C_1v95  1.71, 1.88       0.28 (scan_en)   1.49 (sample_in_data[5])     2.15 to 3.73 (scan_out[7])
   release 1.3   ss 3.54, tt 2.02, ff 1.37 largest hold (scan_in[6]); largest setup 1.44, 0.79, 0.37

The test command (``.ci/run``) passed at commit 9c46b81 in 392 s, in a
fresh worktree with an empty build folder and an empty HOME, while this
run's flow was going.

Not checked in this run: the fixes of R24, R25 and R27 guard cases that this
tree does not have (an inserted buffer at the point of removal, a root net
with one sink, a one-sink buffer inside a gated subtree), so they were not
exercised. The new models were read back and timed only as the read-back
does (arcs present); no chip-level timing was run with them.
