Run 15: full flow with SRAM pin buffers and the clock leaf repairs
===================================================================

``make final`` from synthesis, 10 threads, on the RTL of commit bbe78b0 and the
flow of commit b9e68d4 (the ECO stage of commit a4bdddd). It is the first run of the ECO stage that repairs on
placement estimates (commit e306c42), and it brings four changes aimed at run
14's misses:

- A buffer beside every SRAM signal pin whose net reaches more than 40 um, so
  that the pin keeps a short wire (343 buffers). Run 14 left 14 antenna nets on
  SRAM inputs and 67.9 fF on a delay-line ``dout0`` pin.
- Each SRAM clock pin is hung on the leaf, within 100 um of its nearest, whose
  registers arrive nearest the register mean. Leaves with more than 0.20 ns of
  sink slew at ss get a stronger buffer or are split.
- The spare clusters step over taps and earlier clusters and are FIRM, with a
  free site on each side of the tie, and sedfxtp_2 and sedfxtp_4 are not used,
  so that repair cannot grow a spare flop out of its site.
- The ECO stage repairs setup to a 0.1 ns margin instead of 0.05.

Synthesis and the floorplan were taken from this run's first pass; the later
change to ``flow/config.mk`` only adds the hook of the placement's repair step,
which synthesis does not read.

.. code-block:: text

   spares: 402 clusters (132 extra), 25149 um2, 3.01% of 836297 um2 cell area
   SRAM pin buffers: 343 inserted, 304 pins left as they were
   clock tree: 372 register leaves, 372 timed, register mean 5.312 ns at slow
   clock tree: clknet_5_31_0_clk_core_root_regs at 0.525 ns of sink slew with sky130_fd_sc_hd__clkbuf_16, split in two
   clock tree: slow u_phasor_table.u_macro_2/clk0 at 5.713 ns, register mean 5.312 ns
   Total          1301447        454143           34.90%             0 /  0 /  0
   [INFO ANT-0002] Found 217 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:44:48, elapsed time = 00:41:29, memory = 5584.20 (MB), peak = 5849.02 (MB)
   [INFO ANT-0002] Found 197 net violations.

Global routing had no overflow and read -0.03 ns of setup, which we took as
nearly met. Detailed routing converged in nine passes (28,139, 9,839, 8,856,
980, 36, 9, 4, 4, 0 markers) in 41 minutes. None of the 197 antenna nets left
after it ends on an SRAM pin; in run 13, 14 of the 15 that the ECO stage could
not repair did.

The first ECO pass stopped in legalization (DPL-0033): the antenna repair at
global route had put diodes against five spare ties, in the free sites that the
padding rule keeps. The stage now releases such cells before legalizing (commit
a4bdddd) and was run again from the routed database.

The second pass went through. Its repair found 25 slew misses on placement
estimates and added two buffers, 67 nets were routed again, and the antenna
rounds took the nets over the ratio from 197 to 14 and then to 7, with 229
diodes.

.. code-block:: text

   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco: 5 cells released from the ties' free sites
   eco: 67 nets to route again
   eco: antenna round 1, 197 nets over the ratio
   eco: antenna round 2, 14 nets over the ratio
   eco: 7 nets over the antenna ratio at the end, 229 diodes added
   eco figures of 5_4_eco.odb:  worst slack max 0.32, min 0.08

===============================  ==========  ==========  ==========  ===========
Stage                            WNS (ns)    TNS (ns)    Hold (ns)   Cells (um²)
===============================  ==========  ==========  ==========  ===========
placement                        -           -           -           852,280
clock tree                       +0.01       0           +0.15       922,550
global route                     -0.03       -0.06       +0.14       932,519
routed, extracted                +0.30       0           +0.09       -
after the ECO stage, extracted   +0.32       0           +0.08       933,184
===============================  ==========  ==========  ==========  ===========

The slack figures are OpenROAD's own, as in run 13. The final cell area is 44.9%
of the core's free area (floorplan check).

The layout fault
----------------

The stock final report then stopped on the supply check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance spare_sedfxtp_26/VPWR at location (1066.050um, 465.120um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The spares are now FIRM, and the legalizer leaves a FIRM cell's orientation as
it is, so every spare in a flipped row kept R0 and has its supply pins on the
opposite rails: 1,430 of 2,412 spare cells. That layout is not a hand-off
candidate. spares.tcl now gives each spare its row's orientation (a placement
test: 2,280 of 2,280 match), and the spare check has a new line for it, which
fails on this layout:

.. code-block:: text

   FAIL 1430 of 2412 spares off a row or not oriented as their row
   PASS 270 of 270 squares of rows hold a nand2, nor2, inv, mux2 and sedfxtp spare

The GDS was streamed anyway (``do-gds``), and the checks that do not depend on
the supply rails were run on it: sign-off's timing, clocks, electrical and
antenna checks (``signoff run --only slack,clocks,electrical,antenna``, so no
sign-off) and the project's spare, floorplan and clock checks. DRC, LVS, IR
drop, power and the other sign-off checks were not run on this layout.

Sign-off checks on this layout
------------------------------

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 345 s
           fail pending/*: nothing fails under the pending row channel_estimator:slack: remove the row
   OPEN  electrical   17 of 19 items passed, 344 s
           fail slew/func/ss_100C_1v60: 31 pins over; worst ANTENNA_1271/DIODE 1.091 ns (at most 0.75)
   OPEN  antenna      0 of 1 items passed, 267 s
           fail nets: 7 nets break an antenna rule: net16299 on met3 at sram_pin_buffer_DL2_addr0_7_18299/A (ratio 3351.25, at most 3304.16)
   OPEN  clocks       8 of 10 items passed, 589 s
           fail slew/func/tt_025C_1v80: 282.16 ps (at most 150), spare_sedfxtp_215/CLK; 1 of 13331 pins over
   figures: period_ns=13.227 setup_slack_ns=0.30727 hold_slack_ns=0.078794

=======================================  ==================  ===================
Item                                     Run 14 (run 13)     Run 15
=======================================  ==================  ===================
clock-pin slew at tt                     254 ps, 2 pins      282 ps, 1 pin
setup, func, ss_100C_1v60                -0.082 ns           +0.307 ns
hold, func, ff_n40C_1v95                 +0.105 ns           +0.079 ns
setup, shift, ss_100C_1v60               +15.538 ns          +15.171 ns
slew over the limit at ss                14 pins             31 pins
load over the limit                      6 pins              0
antenna nets                             15 (14 SRAM pins)   7 (no SRAM pin)
SRAM clk0 from the register mean, ss     +0.520 ns (PH2)     +0.199 ns (PH2)
spare kit, squares                       263 of 270          270 of 270
spares oriented as their row             not checked         982 of 2,412
=======================================  ==================  ===================

Setup and hold now pass in both modes at every corner. The buffers beside the
SRAM pins removed the SRAM inputs from the antenna list and the SRAM output
loads from the electrical list. The 31 slew misses are on nets that the antenna
rounds loaded with many diodes after the stage's own repair (ANTENNA_1265 to
ANTENNA_1271 and the cells beside them, 1.09 ns), and the 7 antenna nets end on
buffer inputs; the three that the check names are inputs of the new SRAM pin
buffers, the worst 60% over the ratio (net13915, 4,722 against 2,948). Both come from the
order inside the ECO stage: repair runs before the diodes, and two antenna rounds
were not enough. Neither is fixed yet.

The clock-pin miss is a spare flop that the tree builder hung alone on a net
with ten clkbuf_16 loads and a dummy load. The tree's slew repair measured
0.525 ns there at ss, but it only splits nets of registers, so it left this one
as it was. It now moves such a register to the nearest leaf below; on this
run's tree that puts the flop on ``clknet_leaf_262_clk_core_root_regs``.

The project's clock report reads every SRAM clock pin within +0.199 ns of the
register mean at ss (PH2, was +0.520) and +0.095 ns at ff, and the floorplan
check passes at 44.9% utilization.

A second partial run took the checks that read the netlist, the constraints
and the layout's structure (``--only gatesim,size,equiv,rtl,structure,
crossings,frozen,placement,macros,grid,routing,sdc,constrained,exceptions,
corners,parasitics``): 13 passed, and the two that failed show the mirrored
spares.

.. code-block:: text

   FAIL  grid         5 of 7 items passed, 180 s
           fail connected/VDD: 1688 pins and shapes are cut off: spare_tie_270/VPWR, spare_tie_4/VPWR, ...
   PASS  gatesim      24 of 24 items passed, 622 s
   FAIL  routing      5 of 6 items passed, 1016 s
           fail shorts: 1 shorts: VDD to VSS on met1 at 48.990 59.840 um
   PASS  rtl          7 of 7 items passed, 2104 s
   figures: synth_cells=63343 die_area_um2=4.0934e+06 core_area_um2=4.0138e+06 cell_area_um2=8.9864e+05

The project's own checks on this layout: kept nets pass, the li1 check finds no
li1 segment in 78,506 nets, the four-state reset check passes, and the scan
shift simulation passes through all eight chains.

Not run on this layout: DRC, LVS, IR drop, power and the planted faults.

The fixes of commit f44fcaf were tried on a placement and tree of their own
(variant ``fixcheck``, from this run's floorplan). The spare check passes there,
with 0 of 2,412 spares against their rows' orientation and the kit in 270 of
270 squares, and the tree's slew repair moved the lone register off
``clknet_5_31_0_clk_core_root_regs`` (0.563 ns at ss). That tree put PH2's
clock 0.52 ns after the register mean on placement estimates, against 0.40 ns in
this run, whose routed figure was +0.199 ns. Its global route had no overflow,
setup -0.02 ns (TNS -0.03 ns), hold +0.15 ns and 183 antenna nets, close to
this run's figures; it was not routed further. The
third antenna round and the ECO stage's 50% slew margin (commit 99e6c79) have
not been through a run.
