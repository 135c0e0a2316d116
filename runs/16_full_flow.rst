Run 16: spares on their rows' orientation, and a slew stage after the ECO
=========================================================================

``make final`` on the RTL of commit bbe78b0, 10 threads. Synthesis and the
floorplan are run 15's (same RTL and settings). Placement, the clock tree and
global routing were made with the flow of commit f44fcaf (variant
``fixcheck`` of run 15's record), and detailed routing onwards with the flow of
commit 42eb0b3 and the antenna round in the slew stage that followed it. Run 15's misses that this run takes on:

- 1,430 spares mirrored against their rows: each spare now takes its row's
  orientation.
- One spare flop hung alone on a net of ten clkbuf_16 (282 ps of clock slew at
  tt): the tree's slew repair moves such a register to a leaf below.
- 7 antenna nets at buffer inputs: a third antenna round, in which a buffer
  whose input is still over the ratio with a diode is swapped to buf_6.
- 31 slew pins on long nets with diodes: a new stage after the ECO.

.. code-block:: text

   spares: 402 clusters (132 extra), 25149 um2, 3.01% of 836297 um2 cell area
   SRAM pin buffers: 342 inserted, 305 pins left as they were
   clock tree: clknet_5_31_0_clk_core_root_regs at 0.563 ns of sink slew with sky130_fd_sc_hd__clkbuf_16, 1 registers moved to the leaves below
   clock tree: slow u_phasor_table.u_macro_2/clk0 at 5.824 ns, register mean 5.302 ns
   Total          1301406        454363           34.91%             0 /  0 /  0
   [INFO ANT-0002] Found 183 net violations.
   [INFO DRT-0267] cpu time = 04:54:33, elapsed time = 00:35:30, memory = 5562.00 (MB), peak = 5905.78 (MB)
   [INFO ANT-0002] Found 160 net violations.

Global routing had no overflow, setup -0.02 ns (TNS -0.03 ns) and hold
+0.15 ns. Detailed routing converged in six passes (28,536, 9,633, 8,943, 871,
13, 0 markers) in 36 minutes.

The ECO stage
-------------

The first ECO pass, with the 50% slew margin of commit 99e6c79, crashed in
repair_design after its first 1,000 nets. A run under gdb stopped there with
sta::Levelize::visit 25,000 frames deep below Resizer::repairDesign, and the
same happened without ``-match_cell_footprint``. The stage went back to the
flow's 20% margin (commit dea7737), with which it ran through:

.. code-block:: text

   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0039] Resized 23 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco: 60 nets to route again
   eco: antenna round 1, 160 nets over the ratio
   eco: antenna round 2, 13 nets over the ratio
   eco: sram_pin_buffer_PH2_addr0_9_18228 from sky130_fd_sc_hd__buf_2 to buf_6
   eco: antenna round 3, 1 nets over the ratio
   eco: 1 nets over the antenna ratio at the end, 189 diodes added, 5 buffers swapped

Its own extraction afterwards read setup +0.15 ns and hold +0.08 ns, and 7 pins
over the 0.75 ns slew limit, the worst 1.14 ns at the output of an o211ai_4
whose long wire carries a diode. The repair had judged that net on placement
estimates.

The slew stage
--------------

``flow/eco_slew.tcl`` (commit 42eb0b3) reads that extraction with the limit
lowered by 10%, gives each driver of a net over it the next drive strength that
at least doubles it, or a buf_8 beside it where its cell has none, legalizes
only those cells and routes their nets again. Its first pass left one new
antenna net on a rerouted wire (1,283 against 400), so the stage now ends with
one diode round of its own.

.. code-block:: text

   slew: 51 pins over the limit
   slew: _074851_ (sky130_fd_sc_hd__o211ai_4) drives a buf_8 beside it
   slew: place13916 from sky130_fd_sc_hd__buf_4 to sky130_fd_sc_hd__buf_8
   slew: 12 drivers swapped or buffered, 39 nets to route again
   slew: 2 nets over the antenna ratio
   slew: 2 diodes on 2 nets

The slew stage's own extraction then showed no pin over the limit, setup
+0.15 ns and hold +0.08 ns, and the final report found every supply shape
connected, which run 15's mirrored spares had broken:

.. code-block:: text

   slew: 0 nets over the antenna ratio at the end
   eco figures of 5_5_slew.odb:
   worst slack max 0.15
   worst slack min 0.08
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

===============================  ==========  ==========  ==========  ===========
Stage                            WNS (ns)    TNS (ns)    Hold (ns)   Cells (um²)
===============================  ==========  ==========  ==========  ===========
global route                     -0.02       -0.03       +0.15       -
routed, extracted                +0.13       0           +0.08       -
after the ECO stage, extracted   +0.15       0           +0.08       -
after the slew stage, extracted  +0.15       0           +0.08       934,364
===============================  ==========  ==========  ==========  ===========

The slack figures are OpenROAD's own on the flow's extraction. The final cell
area is 44.9% of the core's free area (floorplan check).

The project's own checks
------------------------

All on the final database (``make check-kept check-li1 check-reset-x
check-scan``, ``make check-spares floorplan-report`` and ``make clock-report
SPEF=.../6_final.spef``):

.. code-block:: text

   check_kept_nets: PASS
        0 li1 wire segments in all 78602 nets, 273401 via landings on li1 pins
   reset_xsim: PASS
   PASS chain 7: 129 pattern bits arrived at scan_out[7] after exactly 1666 shifts
   scan_shift_sim: PASS
   PASS spare area 25149 um2 is 2.69% of 934364 um2 standard cells, bounds 2 to 4%
   PASS 270 of 270 squares of rows hold a nand2, nor2, inv, mux2 and sedfxtp spare
   PASS 0 of 2412 spares off a row or not oriented as their row
   ok   utilization 44.9% (934364 um2 of cells over 2078983 um2), bounds 35 to 50%
   PASS PH2 clk0 at 5.096 ns, +0.206 ns from the register mean, bound 0.500 ns
   PASS PH2 clk0 at 2.029 ns, +0.091 ns from the register mean, bound 0.500 ns

The clock report without the extraction (placement estimates for every wire)
puts PH2 at +0.525 ns at ss, over its bound, which is the figure the tree step
itself printed (+0.522 ns). With the final extraction it is +0.206 ns, as in
run 15 (+0.199 ns). The targets table reads the report with the extraction.

Sign-off
--------

The whole sign-off (``signoff run signoff/channel_estimator.toml --record``,
with ``signoff/pending`` cleared of run 15's rows beforehand) on this layout:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 433 s
   PASS  grid         7 of 7 items passed, 629 s
   FAIL  electrical   17 of 19 items passed, 814 s
           fail slew/func/ss_100C_1v60: 9 pins over; worst place15056/A 0.7883 ns (at most 0.75), place15057/A 0.7878 ns (at most 0.75)
   PASS  slack        36 of 36 items passed, 822 s
   PASS  clocks       10 of 10 items passed, 1235 s
   PASS  routing      6 of 6 items passed, 1373 s
   PASS  ir           2 of 2 items passed, 1697 s
   PASS  lvs          12 of 12 items passed, 2573 s
   PASS  rtl          7 of 7 items passed, 2941 s
   PASS  drc          3 of 3 items passed, 3971 s
   ERROR faults       5 of 6 items passed, 944 s
           error sram_clock_far_leaf: the command fails without the fault: make: *** [Makefile:248: clock-report] Error 1
   SIGNOFF FAIL channel_estimator (not signed off): 28 passed; failed: electrical, faults; not applicable: frozen, rebuilt, levels, record

Every other check passed too: lock, design, size, bench, structure, coverage,
crossings, placement, equiv, parasitics, corners, macros, gatesim, mutants,
exceptions, constrained, sdc, power and goals (frozen, rebuilt and levels have
nothing to judge). Setup is +0.322 ns at ss and hold +0.081 ns at ff in both
modes, and IR drop is 0.12% on each rail.

=======================================  ==================  ===================
Item                                     Run 15              Run 16
=======================================  ==================  ===================
setup, func, ss_100C_1v60                +0.307 ns           +0.322 ns
hold, func, ff_n40C_1v95                 +0.079 ns           +0.081 ns
slew over the limit at ss                31 pins, 1.091 ns   9 pins, 0.788 ns
antenna nets                             7                   0
clock-pin slew at tt                     1 pin, 282 ps       0
spares oriented as their row             982 of 2,412        2,412 of 2,412
grid, routing                            fail (mirrored      pass
                                         spares)
DRC, LVS, IR drop                        not run             pass
=======================================  ==================  ===================

The 9 slew pins are the loads of one net, ``u_gain_solver.result_re[14]``, a
sdfxtp_4 (the largest size) over a long wire with a diode. The slew stage had
its pins in its list at 0.74 ns, but looked them up by name through the timing
report, where the bracketed bus bit didn't match, so the net was skipped. The
stage now looks pins up in the database and puts a buf_8 beside a driver that
has no stronger size. Variant ``run16b`` reran that stage from this run's ECO
database: 13 drivers (the flop among them) were changed and no net was left
over the antenna ratio. Sign-off's electrical and antenna checks on
that layout (``--only electrical,antenna -D variant=run16b``, so no sign-off)
pass; electrical failed there only on the pending row written for run 16.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 281 s
   FAIL  electrical   19 of 20 items passed, 360 s
           fail pending/*: nothing fails under the pending row channel_estimator:electrical: remove the row

The planted fault ``sram_clock_far_leaf`` could not show, because its command,
``make clock-report``, fails on the clean build: without an extraction the
report estimates every wire, and PH2's clock pin reads +0.525 ns from the
register mean against a bound of 0.5 ns. With the final extraction it reads
+0.206 ns. Reading the extraction does not serve the fault either: the fault
moves PH0's clock pin to a far leaf without routing it, the extraction has no
wire there, and the report then read +0.168 ns (tried by hand on a copy of this
run's database). The fault needs a form that the routed figures can see, or the
tree's placement estimate for PH2 needs its 25 ps back. Neither is done.

Not run on run 16b: every sign-off check but electrical and antenna, and the
project's own checks. The figures of this run are recorded in
``runs/signoff.csv`` by the whole sign-off.
