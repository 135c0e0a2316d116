Run 37: sign-off of the balanced clock tree
===========================================

``make signoff`` from a clean clone of commit 2a71526 beside the locked
limits, with ``build/`` a link to an empty folder and the flow at 10 threads,
on the same machine as runs 33 to 36. Commit 2a71526 carries the clock
balance of run 36 and A1's renewed exception list. The release sign-off of
A0 and A0's views followed A0's lane, as in run 34. The test command
(``.ci/run``) ran at the same commit in a worktree of its own with an empty
HOME during the first minutes of the flow, and passed in 262 s.

.. code-block:: text

   make signoff at 2a71526                                 02:08 to 04:10, A0 passed, A1 failed
     make final                                            02:08 to 03:19, 71 minutes
     A0's lane                                             03:19 to 03:51, 32 minutes
     A1's lane                                             03:19 to 04:10, 51 minutes
   signoff run signoff/channel_estimator.toml --release    03:51 to 04:20, SIGNOFF PASS
   make views                                              03:51 to 04:00, read back
   make a1 at 8ad63a5, same build                          04:10 to 04:21
   signoff run signoff/channel_estimator_a1.toml           04:21 to 04:56, SIGNOFF PASS
   make check-a1 check-a1-faults at 8ad63a5                04:21 to 04:36, both pass
   make views-a1 at 8ad63a5                                04:57 to 05:04, read back
   signoff run signoff/channel_estimator_a1.toml --release 04:21 to 04:28, killed (out of memory)

The databases of A0 are bit for bit those of run 36 (``sha1sum``), so the
flow is repeatable at 10 threads from a clean checkout:

.. code-block:: text

   file                          run 36                 run 37
   base/2_floorplan.odb          0220c68f687afbd1f0f1   0220c68f687afbd1f0f1
   base/4_cts.odb                10c2bff361c52c52cc23   10c2bff361c52c52cc23
   base/5_route.odb              4725fd7ae0e328579efe   4725fd7ae0e328579efe
   base/6_final.odb              33631f8eea4b50de0726   33631f8eea4b50de0726
   base/6_final.def              177488463bd5067668b2   177488463bd5067668b2

The floorplan database is also that of runs 25 to 34, since the step changes
nothing before the tree.

A0
--

.. code-block:: text

   PASS  slack        36 of 36 items passed, 189 s
   PASS  clocks       10 of 10 items passed, 320 s
   PASS  ir           2 of 2 items passed, 561 s
   PASS  lvs          12 of 12 items passed, 906 s
   PASS  rtl          7 of 7 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1371 s
   PASS  faults       6 of 6 items passed, 269 s
   figures: ... power_mw=85.647 period_ns=13.227 setup_slack_ns=0.29846 hold_slack_ns=0.07362 ...
   SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

   check_kept_nets: PASS
   check_li1: PASS
   reset_xsim: PASS
   scan_shift_sim: PASS
   spare check: 0 failed    (2.68% of cell area, kit in 270 of 270 squares)
   clock report: 0 failed   (ss and ff)
   floorplan check: 0 failed (utilization 45.1%, height over width 1.520)

   release sign-off: SIGNOFF PASS channel_estimator: 31 passed; not applicable: frozen, rebuilt, levels

.. table:: A0 of release 1.2 (run 34) against run 37

   ====================================  ==================  ==================
   Figure                                Run 34              Run 37
   ====================================  ==================  ==================
   Setup at ss, func (ns)                +0.310              +0.298
   Hold at ff (ns)                       +0.103              +0.074
   Setup at ss, shift (ns)               +15.258             +15.339
   Register skew at ss, own report (ns)  0.809               0.557
   Register skew at ff, own report (ns)  0.338               0.197
   Sign-off's clock skew figure (ns)     0.80                0.581
   Port-register skew at ss (ns)         -                   0.318 (at most 0.5)
   SRAM clock pins from the mean, ss     +0.045 to +0.339    -0.246 to -0.025
   IR drop VDD, VSS                      0.123%, 0.112%      0.123%, 0.112%
   Power (mW, estimate)                  85.681              85.647
   Final cells without fill              105,835             106,342
   ====================================  ==================  ==================

The worst setup path is inside the gain solver's multiplier
(``operand_a_im[5]`` to ``piece_ii[0][25]``), as before. The worst hold path
at ff is a scan hop into lane 1 of the correlator
(``u_sample_input.dl_address[7]`` to ``sum_q[6]`` SCD). The views of A0 were
built and read back (37 lines passed), and timed with their own netlist, SDC
and SPEF they give +0.298 ns of setup and +0.074 ns of hold.

A1
--

A1's lane at commit 2a71526 passed every check but two, on one shape:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 594 s
         fail rules/Min_Hole/met1: 1 in .../channel_estimator-a1/routing/violations.txt: spare_tie_low_307 at 681.527 1684.700 um
   FAIL  drc          3 of 4 items passed, 1512 s
         fail rule/m1.7: 1 of 'm1.7 : min. m1 with holes area : 0.14um²' at (681.53, 1684.70) in channel_estimator
   SIGNOFF FAIL channel_estimator-a1 (not signed off): 29 passed; failed: routing, drc; not applicable: rebuilt, levels, faults
   check-a1: PASS
   check_a1_faults: PASS

The ECO's contact step had moved the contacts at two pins of
``spare_mux2_307`` (``A0`` and ``S``, both on the tie net) back to A0's
points, with a met1 patch at each. The two patches and the tie net's route
between them enclosed a hole of 137,625 nm2, under the rule's 0.14 um2. Run
36's A1 had the same hole, but run 36 was not signed off. Commit 8ad63a5
makes the step look for holes in each patched net's met1 within 2 um of its
patches and fill any under the least area that holds no other metal. On
this layout it fills that one hole and changes nothing else (its report is
run 36's line for line, with one added line):

.. code-block:: text

   filled spare_tie_low_307: hole of 137625 nm2 at 681175 1684600, 7 rectangles
   via_return: 63 contacts moved, 32 not returned to A0's point, 3 squares of A0 drawn again, 0 slivers remain, 64 nets differ from A0 at their contacts, 1 met1 holes filled, 0 left open

A1 was then rebuilt in the same build at commit 8ad63a5 (``make a1``, 11
minutes) and signed off:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 492 s
   PASS  electrical   19 of 19 items passed, 492 s
   PASS  slack        36 of 36 items passed, 500 s
   PASS  frozen       9 of 9 items passed, 658 s
   PASS  routing      6 of 6 items passed, 890 s
   PASS  lvs          12 of 12 items passed, 1300 s
   PASS  drc          3 of 3 items passed, 1747 s
   PASS  rtl          7 of 7 items passed, 2111 s
   figures: ... synth_cells=63036 ... power_mw=85.649 period_ns=13.227 setup_slack_ns=0.29846 hold_slack_ns=0.073758 ...
   SIGNOFF PASS channel_estimator-a1: 31 passed; not applicable: rebuilt, levels, faults

   PASS size: change a 27 (18 mux2, 8 sedfxtp, 1 diode), change b 10 (3 nand2, 2 nor2, 2 mux2, 2 sedfxtp, 1 inv), each must be 1 to 29, ties and diodes included
   PASS clock: 0 of 10 used spare flops off their A0 clock leaf
   PASS scan: 0 of 10 used spare flops off their A0 place in a scan chain
   check_a1: PASS
   gds_xor: PASS, 32 layers below mcon equal
   a1_rewired_nets: PASS
   check-a1: PASS
   check_a1_faults: PASS    (9 planted faults, each failing its own line)

The release sign-off of A1 was started beside its own sign-off and beside
the first stages of another flow run. After its first nine checks the
kernel killed its largest process for lack of memory (``Out of memory:
Killed process ... python3 ... anon-rss:7448980kB``), and the run ended with
no verdict. It counts as not run. A1's views were built after its sign-off
and read back (37 lines passed). A1's LEF is identical to A0's, and its timing
models differ from A0's by at most 0.01 ns. The models' clock insertion at
ss spans 4.53 to 5.11 ns (release 1.2: 4.66 to 5.46 ns).

A1 then has setup +0.298 ns and hold +0.074 ns (A0's paths), the frozen check
passed with the 64 nets of the contact report as its exceptions, and the XOR
through li1 is empty. The A1 databases:

.. code-block:: text

   a1/6_0_a1_contacts.odb        cf3a8e4c409dfb0d5154
   a1/6_final.odb                46ff3f9e45cbd2647131
   a1/6_final.def                80a46f7a7e92317f2c47

What this run is not
--------------------

It is not a release run: A0 comes from a clean checkout at 2a71526, but A1
was built again at 8ad63a5 in the same build, after its lane at 2a71526 had
failed. The A0 flow is the same at both commits (8ad63a5 changes only A1's
contact step and documents). ``make cell-counts``
failed on this layout on the two buffers that the clock balance adds, which
it did not know, and was run again with the script of the following commit.

The layout picture of A0 (``doc/layout.png``) and the picture of A1's
changes (``doc/a1_changes.png``) are redrawn from this run.
