Run 13: full flow to GDS with the ECO stage
===========================================

``make final`` from synthesis, 10 threads, on the RTL of commit 90b4da7 (the
lag 255 correction and the kept slot load strobes) and the flow of commit
6d614d1. It is the first layout with the wider core, spares in every square of
rows, the clock's root buffer, the synthesis that keeps the RTL's register
names, and the post-route ECO stage of run 12.

Synthesis gave 63,352 cells against run 05's 60,431: about 2,000 for the
correction of lag 255 and about 900 for state machines kept in their RTL
encoding. Placement put 402 spare clusters (135 beyond one a square) at
25,149 um², 3.01% of the cell area.

.. code-block:: text

   spares: 402 clusters (135 extra), 25149 um2, 3.01% of 836297 um2 cell area
   Total          1301458        453640           34.86%             0 /  0 /  0
   [INFO DRT-0267] cpu time = 04:47:51, elapsed time = 00:34:19
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 203 net violations.
   eco figures of 5_3_fillcell.odb:  worst slack max 0.45, min 0.10; 55 pins over the slew limit
   [INFO RSZ-0034] Found 128 slew violations.
   [INFO RSZ-0036] Found 16 capacitance violations.
   [INFO RSZ-0038] Inserted 19 buffers in 58 nets.
   eco: 319 nets to route again
   eco: antenna round 1, 200 nets over the ratio
   eco: 222 diodes on 200 nets
   eco: antenna round 2, 24 nets over the ratio
   eco: 15 nets over the antenna ratio at the end, 246 diodes added
   eco figures of 5_4_eco.odb:  worst slack max 0.14, min 0.11

Global routing had no overflow. Setup at global route read -0.05 ns, which we
took as nearly met, as in run 09, and it was +0.45 ns once routed and
extracted. Detailed routing converged in six passes (27,948, 9,861, 8,519,
680, 24, 0 markers). The antenna repair at global route inserted 195 jumpers
and fell back once, when three diodes could not be legalized (DPL-0036), so
203 nets were left over the ratio after detailed routing for the ECO stage.

===============================  ==========  ==========  ==========  ==========
Stage                            WNS (ns)    TNS (ns)    Hold (ns)   Cells (um²)
===============================  ==========  ==========  ==========  ==========
clock tree                       +0.04       0           +0.15       918,133
global route                     -0.05       -0.08       +0.14       929,236
routed, extracted                +0.45       0           +0.10       929,236
after the ECO stage, extracted   +0.14       0           +0.11       930,318
===============================  ==========  ==========  ==========  ==========

The slack figures are OpenROAD's own at ss_100C_1v60 and ff_n40C_1v95, with
the flow's SDC and its own extraction, and the hold figure is the worst of the
two corners. Sign-off extracts and times on its own (run 14).

The ECO stage took the antenna nets from 203 to 15, but it made some nets worse.
It repaired on the extracted SPEF, so the nets that repair_design split got
wire-load estimates (EST-0027), and it left ``buf_1`` cells at the drivers of
wires up to 500 um long. After the stage the flow's own extraction shows 2.68 ns
of slew on ``wire19865/X`` (the scan net into ``spare_sedfxtp_261``) and 1.85 ns on
the net into ``u_profile_ram.u_macro/din0[20]``, and setup fell from +0.45 to
+0.14 ns. Sign-off (run 14) finds the setup miss on a path through such a buffer
(``load_slew19849``). The stage now repairs on placement estimates for every
net (commit e306c42); that version has not finished a run yet.

Own checks on this layout (``make check-kept check-li1 check-reset-x check-scan
check-spares clock-report floorplan-report``):

==========================  =================================================
Check                       Result
==========================  =================================================
kept nets                   pass, ``slot_load[7:0]`` among them
li1 wires                   pass, no li1 segment in 78,062 nets
four-state reset            pass
scan shift                  pass, eight chains
floorplan                   pass, utilization 44.7%
spares                      fail, kit in 263 of 270 squares, 2.72% of area
clock report                fail, PH2 clk0 +0.520 ns from the mean at ss
==========================  =================================================

The three squares west of HW (x 910 um) got no cluster because spares.tcl
rounded the cluster's start up to the site grid and compared its end without a
tolerance; a placement test with the fix put a kit in 210 of 210 squares. The
other four are at the east edge, where the legalizer moved single spares into
the next square.
