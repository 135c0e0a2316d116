# Channel estimator

`channel_estimator` is the TDS-OFDM channel estimator and header-interference
canceller of our terrestrial TV demodulator. It correlates each frame's
420-sample PN header against the known sequence to find up to eight echo
delays, subtracts the header's tail from the first 256 body samples, fits a
complex gain to each delay from the frame's 128 pilots, and sends the equalizer
the frequency response on all 3,780 carriers. It is one flat block in sky130
(`sky130_fd_sc_hd`) with nine SRAM macros, on one clock, `clk_core`, at 75.6 MHz.

![Routed layout of run 18 (metal fill hidden), drawn by scripts/layout_picture.py](doc/layout.png)

## Status

A0 is **signed off**. Run 18 (RTL of commit bbe78b0; placement to global route
with the flow of commit f44fcaf, detailed route and the ECO stage with the flow
of commit 21deece, the slew stage and the final stage with the flow of commit
b95efe9) went through the whole sign-off of commit c794b81 with
`SIGNOFF PASS channel_estimator: 30 passed`. Setup (+0.322 ns at ss), hold
(+0.081 ns at ff), clocks, electrical, antenna, grid, routing, IR drop, DRC,
LVS, equivalence, the RTL comparison, bench, coverage, mutants and all six
planted faults pass. The project's own checks pass on the same layout (kept
nets, li1, four-state reset, scan shift through all eight chains, spares,
floorplan and clock report on the final extraction).

The A1 respin is not signed off. Run 20 (script of commit 72f999c, on run 18's
layout) takes 28 spares for change a and 9 for change b. Its whole sign-off
ends in `SIGNOFF FAIL channel_estimator-a1`: 25 checks pass, among them
equivalence with the patched RTL's synthesis, bench, gate simulation, routing,
DRC and LVS. Setup misses by 0.747 ns at ss (a spare flop and a spare mux in
front of the delay tracker's selection adders), 57 pins are over the slew
limit on long new spare wires, 6 nets are over the antenna ratio at spare
inputs, where a metal-only revision can add no diode and met3 can take no
jumper, and the RTL comparison stops with an error whose cause was not found.
The XOR with A0 below mcon finds 29 li1 slivers where the router's new vias
reach a few nanometres past narrow pins. Moving those vias back after routing
(run 19) emptied the XOR but broke the routing rules, so it was dropped.

What is open stands in `signoff/pending` with its figure and cause:

- size: 63,343 synthesized cells against about 38,000 (the locked ceiling of
  76,000 holds);
- A1: slack, electrical, antenna and rtl in its sign-off, and the li1 XOR;
- A1's frozen check on li1, a limitation of the sign-off command: it counts
  every mcon via on a cell pin as a change on li1, even where the li1 mask is
  unchanged, so a metal-only change on this kit can never pass it. The GDS
  XOR (`make a1-xor`) stands in for it.

The mutant check passes its bars with three survivors (14, 93 and 95). The
testbench README argues that none of them can change an output, but the
check's own proof stops undecided, so they stay listed as weaknesses of the
bench. The case `reset_burst` resets the block during a primed burst of
correlation results, and runs in the A1 list as well. The test command
(`make ci`, commit 205b318) took 11.6 minutes through `.ci/run` in a fresh
worktree with an empty build folder and an empty HOME, on a machine shared with
other runs.

RTL freeze: the RTL is frozen at commit bbe78b0. The changes since the earlier
freeze (commit 1715c45) come from review findings R14 and R16. A later RTL
change needs a reason from a report, a review finding or a failing test. The
respin's RTL change is a patch in `eco/` that make applies to a copy.

## Targets and results

Figures come from run 18 (layout above) and its whole sign-off, and from the
project's own checks on the same layout. The testbench figures are from that
sign-off's bench check.

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup at ss_100C_1v60 | 13.227 ns, 0.40 ns uncertainty, 5% OCV | +0.322 ns, func; shift +15.157 ns | run 18, slack |
| hold at ff_n40C_1v95 and tt_025C_1v80 | 50 ps uncertainty | +0.081 ns at ff, func and shift | run 18, slack |
| scan shift | 25 MHz | met (shift mode, 40 ns) | run 18, slack |
| port budgets | samples 5.3, pilots 6.0, reset 7.3, body 5.3, response 6.6 ns | in the SDC, judged | run 18, sdc |
| slew | 0.75 ns | no pin over the limit | run 18, electrical |
| body latency | exactly 10,240 cycles | 10,240 | testbench, every run |
| delays ready | at most 10,240 cycles after body sample 0 | 7,802 | testbench, every run |
| response | within 42,000 cycles of the last pilot, absent back-pressure | 35,346 at most | run 18, bench |
| size | about 38,000 instances | 63,343 synthesized cells | run 18, size |
| outline | near 3:2, long edge west | core 1,625.18 x 2,469.76 um, die 1,645.42 x 2,487.76 um (ratio 1.52) | floorplan check, run 18 |
| utilization | 45% | 44.9% (934,379 um2 of cells) | floorplan check, run 18 |
| pins | wide buses west in the documented order; clock, reset, scan south | in order | floorplan check, run 18 |
| layers | signals on li1 to met4 | no signal on met5; no li1 wire segment | run 18, routing and li1 check |
| IR drop | within 3% per rail, each SRAM at 4 mW | VDD 0.12%, VSS 0.12% | run 18, ir |
| power | (no limit) | 85.8 mW on the workload, 49.6 mW of it in the SRAMs | run 18, power |
| spares | 2 to 4% of cell area, kit in every 100 um square | 2.69%, kit in 270 of 270 squares, every spare oriented as its row | spare check, run 18 |
| SRAM clock pins | within 0.5 ns of the register mean | within +0.206 ns at ss (PH2) and +0.096 ns at ff, on the final extraction | clock report, run 18 |
| DRC and LVS | clean | no DRC marker, LVS clean (SRAMs as black boxes; density not checked) | run 18, drc and lvs |
| respin | each change under 30 spares, layers through li1 unchanged, A1 signed off at the same targets | 28 and 9 spares; 29 li1 slivers differ; A1 sign-off fails (setup -0.747 ns, 57 slew pins, 6 antenna nets, rtl error) | run 20 |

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
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen, Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT`
(`sky130_fd_sc_hd`, `sky130_sram_macros`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): sign-off of lock, design, bench, coverage and mutants; the flow through global placement in variant `ci` (not timing-driven); the floorplan and scan check, the kept-net check and the four-state reset check; `signoff run --early` on the globally placed database |
| `make final` | the flow to GDS in `build/flow/results/sky130hd/channel_estimator/base/`, with the post-route ECO stage and the slew stage after it (`make eco`) |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off on the final layout, every own check and the targets table, then A1 and its sign-off and XOR |
| `make eco-rtl`, `eco-synth` | the patched RTL of A1 in `build/eco/rtl`, and its synthesis in variant `a1` |
| `make a1` | the A1 layout: `eco/a1.tcl` on a copy of A0's final database, final report and GDS in variant `a1` |
| `make a1-xor` | the XOR of the A0 and A1 GDS on every layer below mcon (`scripts/gds_xor.py`) |
| `make check-kept`, `check-li1`, `check-reset-x`, `check-scan`, `check-spares`, `clock-report`, `check` | the project's own checks one by one |

Stages restart when the content of their inputs changes. `build/` holds every
generated file and is not part of the repository. The flow is flat, so there is
no hierarchy to time across and no flat-timing script.
