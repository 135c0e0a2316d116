# Channel estimator

`channel_estimator` is the TDS-OFDM channel estimator and header-interference
canceller of our terrestrial TV demodulator. It correlates each frame's
420-sample PN header against the known sequence to find up to eight echo
delays, subtracts the header's tail from the first 256 body samples, fits a
complex gain to each delay from the frame's 128 pilots, and sends the equalizer
the frequency response on all 3,780 carriers. It is one flat block in sky130
(`sky130_fd_sc_hd`) with nine SRAM macros, on one clock, `clk_core`, at 75.6 MHz.

![Final layout of A0 (run 23), cells coloured by unit, with routing, supplies and fill hidden; drawn by scripts/layout_picture.py with make pictures](doc/layout.png)

## Status

The commits that runs 23 and 24 name (flow 1c822f6 and 05b3ea0, A1 script
208a112, test command da40fe6) were lost with the machine that made those runs,
before they reached the repository; their working files are committed as
fd82199 to 6c918ae. Run 25, `make final` from an empty build folder at commit
6c918ae, rebuilds A0 from them and is in progress; until it ends, the figures
below are those of runs 23 and 24, whose databases are gone.

A0 is **signed off**, and it now rebuilds from one commit. Run 23 is
`make final` from an empty build folder with the RTL of commit bbe78b0 and the
flow of commit 1c822f6, whose stage scripts up to the slew stage are those of
commit 05b3ea0, where the build started. Its whole sign-off ended in
`SIGNOFF PASS channel_estimator: 30 passed`, with setup +0.310 ns at ss and
hold +0.103 ns at ff in both modes, no slew pin over the limit, no antenna
net, DRC and LVS clean, IR drop 0.12% per rail and all six planted faults
caught. The die stays at 4,093,410 um2, under the locked goal of 4,094,000. The
project's own checks pass on the same layout (kept nets, li1, four-state
reset, scan shift through all eight chains, spares at 2.69% with the kit in
270 of 270 squares). The spare kit is new in this build: `mux2_2` and `inv_2`,
a `diode_2` in every cluster, and two more clusters a square around the
registers that the respin is expected to change. A last antenna stage
(`flow/eco_antenna_gate.tcl`) puts a buffer beside the three gates that diodes
could not bring under the ratio.

The A1 respin is not signed off. Run 24 (script of commit 208a112 on run 23's
layout) takes 29 spares for change a (26 cells and 3 diodes) and 10 for change
b. Change a now gates the drop term ahead of the `slot_drop` register, so the
selection logic behind it is A0's, and change b follows review findings R18
and R19. The project's A1 check passes its lines for spares, attribution, size,
clock leaves and scan chains. Two targets are missed. The XOR with A0 below
mcon finds 26 li1 slivers (29 in run 20) where the ECO route's vias reach a few
nanometres past narrow pins, and `tracker_update` is over the antenna ratio at
one spare input (449 against 400 on met3), because a fourth diode would take
change a to 30 cells. A1's whole sign-off ended in `SIGNOFF FAIL
channel_estimator-a1: 26 passed`. Setup (+0.310 ns at ss) and hold (+0.104 ns
at ff) are met, equivalence, the RTL comparison, bench, gate simulation, DRC
and LVS pass, and 20 pins are over the slew limit on the `slot_load` registers'
new branches to next-state muxes 72 to 136 um away. The slack check failed
only on run 20's pending row, which no longer covered a miss and has been
removed, so the next whole A1 run is needed for a verdict without it. Run 22 tried to
route the change with every other net held, to keep the XOR empty, and could
not route it clean.
`doc/a1_changes.png` draws the nets that A1 changed and the spares on them.

What is open stands in `signoff/pending` with its figure and cause:

- A1: the antenna net on `tracker_update`, the 20 slew pins and the li1 XOR
  (run 24);
- A1's frozen check on li1, a limitation of the sign-off command: it counts
  every mcon via on a cell pin as a change on li1, even where the li1 mask is
  unchanged, so a metal-only change on this kit can never pass it. The GDS
  XOR in `make check-a1` stands in for it.

The register skew is 0.80 ns at ss in run 23 (sign-off's clock figure). A step
in the clock tree that balances the gated branches halved it on run 18's
placement (0.918 to 0.484 ns with placement parasitics, specification section
`Clock skew`), at the cost of 817 more hold buffers. It is not in the flow
yet and waits for the next build of A0, after routing and sign-off.

The mutant check passes its bars with three survivors (14, 93 and 95). The
testbench README argues that none of them can change an output, but the
check's own proof stops undecided, so they stay listed as weaknesses of the
bench. The case `reset_burst` resets the block during a primed burst of
correlation results, and runs in the A1 list as well. The test command (`make ci`) took 12.3 minutes through `.ci/run` at commit
7a0c079, in a fresh worktree with an empty build folder and an empty HOME,
beside the A0 build of run 25.

RTL freeze: the RTL is frozen at commit bbe78b0. The changes since the earlier
freeze (commit 1715c45) come from review findings R14 and R16. A later RTL
change needs a reason from a report, a review finding or a failing test. The
respin's RTL change is a patch in `eco/` that make applies to a copy.

## Targets and results

Figures come from run 23 (layout above) and its whole sign-off, and from the
project's own checks on the same layout. The testbench figures are from that
sign-off's bench check. The respin row comes from run 24.

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup at ss_100C_1v60 | 13.227 ns, 0.40 ns uncertainty, 5% OCV | +0.310 ns, func; shift +15.258 ns | run 23, slack |
| hold at ff_n40C_1v95 and tt_025C_1v80 | 50 ps uncertainty | +0.103 ns at ff, func and shift | run 23, slack |
| scan shift | 25 MHz | met (shift mode, 40 ns) | run 23, slack |
| port budgets | samples 5.3, pilots 6.0, reset 7.3, body 5.3, response 6.6 ns | in the SDC, judged | run 23, sdc |
| slew | 0.75 ns | no pin over the limit | run 23, electrical |
| body latency | exactly 10,240 cycles | 10,240 | testbench, every run |
| delays ready | at most 10,240 cycles after body sample 0 | 7,802 | testbench, every run |
| response | within 42,000 cycles of the last pilot, absent back-pressure | 35,346 at most | run 23, bench |
| size | 63,343 synthesized cells planned; the requirements' about 38,000 instances was an estimate | 63,343 synthesized cells; 105,671 cells in the final layout without fill | run 18, size and `make cell-counts` |
| outline | near 3:2, long edge west; die at most 4,094,000 um2 | core 1,625.18 x 2,469.76 um, die 1,645.42 x 2,487.76 um (ratio 1.52), 4,093,410 um2 | floorplan check and sign-off goals, run 23 |
| utilization | 45% | 44.9% (933,408 um2 of cells) | floorplan check, run 23 |
| pins | wide buses west in the documented order; clock, reset, scan south | in order | floorplan check, run 23 |
| layers | signals on li1 to met4 | no signal on met5; no li1 wire segment | run 23, routing and li1 check |
| IR drop | within 3% per rail, each SRAM at 4 mW | VDD 0.12%, VSS 0.11% (estimate, typical SRAM model) | run 23, ir |
| power | (no limit) | 85.7 mW on the workload (estimate, typical SRAM model) | run 23, power |
| spares | 2 to 4% of cell area, kit in every 100 um square | 2.69% (386 clusters with a diode each), kit in 270 of 270 squares, every spare oriented as its row | spare check, run 23 |
| SRAM clock pins | within 0.5 ns of the register mean | within +0.339 ns at ss (PI), on the final extraction | clock report, run 23 |
| DRC and LVS | clean | no DRC marker, LVS clean (SRAMs as black boxes; density not checked) | run 23, drc and lvs |
| respin | each change under 30 spares, layers through li1 unchanged, A1 signed off at the same targets | 29 and 10 spares (diodes included); setup +0.310 ns, hold +0.104 ns; 20 slew pins and 1 antenna net over; 26 li1 slivers differ; A1 sign-off fails (26 passed) | run 24 |

## Hand-off

Chip integration gets both revisions: A0 from run 23 and A1 from run 24. A1 is
not signed off (see Status). The views were last built and read back from runs
18 and 20 (run 21), not yet from runs 23 and 24. `make views` writes A0's views into
`build/views/a0/` and `make views-a1` writes A1's into `build/views/a1/`. Each
file is also a target of its own, for example
`make build/views/a0/channel_estimator.lef` or
`make VIEW_REVISION=a1 build/views/a1/channel_estimator.lef`. The views are
built from the final database of the current build, or from the one that
`VIEW_RESULTS` names, which is only read. None of them is committed.

| View | File in `build/views/a0/` and `build/views/a1/` | Made by |
|---|---|---|
| GDS with metal fill and the SRAM layouts | `channel_estimator.gds` | copy of the flow's final GDS |
| abstract LEF, pins west and south, met5 straps as VDD and VSS | `channel_estimator.lef` | `flow/view_lef.tcl` |
| Liberty at ss, tt and ff | `channel_estimator_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` | `flow/view_liberty.tcl`, one session per corner |
| netlist without supply pins (no fill or tap cells) | `channel_estimator.v` | `flow/view_netlist.tcl` |
| netlist with supply pins, every instance | `channel_estimator_power.v` | `flow/view_netlist.tcl` |
| SPEF at ss, tt and ff | `channel_estimator_ss_100C_1v60.spef`, `_tt_025C_1v80.spef`, `_ff_n40C_1v95.spef` | `flow/view_spef.tcl` |
| SDC of the modes `func` and `shift` | `channel_estimator_func.sdc`, `channel_estimator_shift.sdc` | `flow/view_sdc.tcl` |
| constraints the Liberty is written from | `timing_model.sdc` | the SDC without the clock port's driving cell |
| read-back of all of the above | `readback.txt` | `scripts/check_gds_view.py`, `scripts/check_views.tcl`, Yosys, `scripts/view_timing.tcl` |

The ECO script (`eco/a1.tcl`, with `eco/rtl.patch`), the run records
(`runs/18_signoff_pass.rst` for A0, `runs/20_a1_signoff.rst` for A1) and the
integration notes (`doc/integration.rst`) go with the views from the
repository. The SPEF of each corner is extracted with the PDK's OpenRCX rules
for that corner (`rules.openrcx.sky130A.{max,nom,min}.calibre` at ss, tt and
ff) and the via resistances of the PDK's nominal tech LEF. These are the
rules and values that sign-off extracts with, and the SPEF of run 18 and run
20 matched the sign-off extraction line for line. The platform's single
`rcx_patterns.rules` only feeds the flow's own `6_final.spef`.

The views of run 18 and of run 20 took 24 and 23 minutes to build and read
back, one OpenROAD session at a time. Timed with the views' own netlist, SDC
and SPEF, both give their sign-off figures: A0 has setup +0.322 ns in `func`
and +15.157 ns in `shift` at ss and hold +0.081 ns at ff in both modes, and
A1 misses setup in `func` at ss by 0.747 ns (TNS -2.665 ns) with the same
hold.

### Estimates from the SRAM model

The SRAM macros have a typical Liberty view only (25 C, 1.8 V). Sign-off and
the views take it at every corner, with a 10% derate in place of real corner
data. These figures rest on it and are estimates:

- the slack of paths that start or end at an SRAM, such as the read path from
  PH2 into `u_phasor_table.read_data` at ss (+1.770 ns in run 18, of which
  the macro's own clock-to-output is 0.409 ns) and the hold into PH0's data
  input at ff (+0.184 ns in run 18). The worst setup and hold figures of the
  table above are on paths without an SRAM, but they stand only as long as
  the SRAM paths do not become worse than them;
- the power, 85.8 mW in run 18, of which 49.6 mW is in the SRAMs. Each SRAM
  is taken at the specification's 4 mW on top of the power of its typical
  view (about 1.4 mW of the 5.4 mW of a 1 kbyte macro);
- the IR drop (0.12% per rail in run 18), which takes the SRAMs at the same
  power;
- the SRAM clock-pin figures of the clock report, which take the macros' pin
  capacitance from the same view.

The Liberty views of the block contain no SRAM arc, because every port is
registered.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `channel_estimator` |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | bit-exact reference model in Python and the generator of `tests/cases/` |
| `tests/` | generated cases, the benches and planted faults of the project's own checks |
| `constraints/` | SDC read in the `func` and `shift` modes |
| `flow/` | flow settings and Tcl hooks by stage (OpenROAD-flow-scripts) |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | the A1 respin: RTL patch, ECO script, its design file and make targets |

## Tools

The project needs the `signoff` command, which makes the sign-off checks (only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, SymbiYosys with Yices, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen, Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT`
(`sky130_fd_sc_hd`, `sky130_sram_macros`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): sign-off of lock, design, bench, coverage and mutants; the flow through global placement in variant `ci` (not timing-driven); the floorplan and scan check, the kept-net check and the four-state reset check; `signoff run --early` on the globally placed database |
| `make final` | the flow to GDS in `build/flow/results/sky130hd/channel_estimator/base/`, with the post-route ECO stage and the slew stage after it (`make eco`) |
| `make views`, `views-a1` | the hand-off views of A0 and A1, read back (see Hand-off) |
| `make signoff` | the whole sign-off on the final layout, every own check and the targets table, then A1, its sign-off, the A1 check and its planted faults |
| `make eco-rtl`, `eco-synth` | the patched RTL of A1 in `build/eco/rtl`, and its synthesis in variant `a1` |
| `make a1` | the A1 layout: `eco/a1.tcl` on a copy of A0's final database, final report and GDS in variant `a1` |
| `make a1-xor` | the XOR of the A0 and A1 GDS on every layer below mcon (`scripts/gds_xor.py`) |
| `make check-a1` | the respin targets that the sign-off does not measure (`scripts/check_a1.tcl` and the XOR): only spares rewired, each change under 30 spare cells, used spare flops on their A0 clock leaves and scan chains, nothing changed below mcon |
| `make check-a1-faults` | the planted faults of the A1 check, each of which must fail its own line |
| `make prove-miss-reset` | the proof that A1's miss, written at publications only, leaves every output of the delay tracker as a miss also written in reset would (SymbiYosys, k-induction), and that the miter catches a miss never written |
| `make check-kept`, `check-li1`, `check-reset-x`, `check-scan`, `check-spares`, `clock-report`, `check` | the project's own checks one by one |
| `make pictures` | the layout picture of A0 by unit and the picture of A1's changes, in `build/flow/pictures/` |
| `make cell-counts` | synthesized cells by unit and final cells by kind |

The A1 check and its faults read A0's and A1's final databases and GDS files
from `A1_BASE_ODB`, `A1_BASE_GDS`, `A1_ODB` and `A1_GDS`, which default to
this build's own, so they can also be pointed at a kept run.

Stages restart when the content of their inputs changes. `build/` holds every
generated file and is not part of the repository. The flow is flat, so there is
no hierarchy to time across and no flat-timing script.
