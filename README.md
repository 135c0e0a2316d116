# Channel estimator

`channel_estimator` is the TDS-OFDM channel estimator and header-interference
canceller of our terrestrial TV demodulator. It correlates each frame's
420-sample PN header against the known sequence to find up to eight echo
delays, subtracts the header's tail from the first 256 body samples, fits a
complex gain to each delay from the frame's 128 pilots, and sends the equalizer
the frequency response on all 3,780 carriers. It is one flat block in sky130
(`sky130_fd_sc_hd`) with nine SRAM macros, on one clock, `clk_core`, at 75.6 MHz.

![Routed layout of run 15 (metal fill hidden), drawn by scripts/layout_picture.py](doc/layout.png)

## Status

The block is **not signed off**. The last layout, run 15 (RTL of commit
bbe78b0, flow of commit a4bdddd), met setup and hold in sign-off's timing
check in both modes at every corner (setup +0.307 ns at ss, hold +0.079 ns at
ff), with no global-route overflow and a clean detailed route. It is not a
hand-off candidate, though: 1,430 of its 2,412 spare cells are mirrored against
their rows, so their supply pins lie on the opposite rails, and the final
report stopped on the supply check (PSM-0069). Sign-off was therefore run on it
in two partial runs (`--only`, no sign-off): timing, clocks, electrical rules
and antennas, and then the netlist, constraint and structure checks, of which
13 passed and grid and routing failed on the mirrored spares. DRC, LVS, IR
drop, power and the planted faults were not run on it. The last whole sign-off is run 14, on run 13's layout, with `SIGNOFF FAIL`
and 22 checks passed, recorded in `runs/signoff.csv`.

What fails stands in `signoff/pending` with its figure and cause:

- spare kit: the mirrored spares of run 15 (the kit itself is in 270 of 270 squares);
- electrical: slew over 0.75 ns on 31 pins at ss, on nets loaded with antenna diodes whose routed wires are longer than the placement estimates the ECO stage repairs on;
- antenna: 7 nets, all at buffer inputs, up to 60% over the ratio;
- clocks: one spare flop's clock pin at 282 ps at tt against 150 ps;
- faults: not run on run 15;
- size: 63,352 cells against about 38,000.

Run 15 closed three of run 14's misses: setup (-0.082 to +0.307 ns), the
SRAM pins' antenna and load misses (a buffer now sits beside every SRAM pin
whose net reaches more than 40 um), and the SRAM clock skew (PH2 from +0.520
to +0.199 ns). Since then (commit f44fcaf, not yet through a full run) each spare
takes its row's orientation and the spare check tests it, a register that the
tree builder hangs on a net of clock buffers moves to a leaf, and the ECO stage
runs a third antenna round and repairs slew to half the limit (commit
99e6c79). On a placement and tree of their own the spare check passes with
every spare oriented as its row; none of these has been routed yet.

The respin (A1) has not been started. Its weaknesses, found by reasoning: the
status snapshot's bit for the sticky flag is a constant in this revision, so
synthesis removed its flop and the respin needs a spare flop for it besides the
flag; and a via landing on a cell pin has an li1 pad, so cutting or adding a
connection may change li1 if the pad reaches past the pin. The mutant check
passes its bars with three survivors (14, 93 and 95), which the testbench
README explains and which were not proven equivalent. The test command
(`make ci`, commit b9e68d4) took 37 minutes in a clean clone on 4 cores, against the 20 aimed
at.

RTL freeze: the RTL is frozen at commit bbe78b0. The changes since the earlier
freeze (commit 1715c45) come from review findings R14 and R16. A later RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the runs named in `runs/`: the layout of run 15 (RTL of
commit bbe78b0, flow of commit a4bdddd) and the sign-off checks run on it, and,
where run 15 has no figure, the layout of run 13 (RTL of commit 90b4da7, the
same RTL, flow of commit 6d614d1) and its whole sign-off, run 14. The testbench
figures are from the sign-off of the sources at commit 15ba27a.

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup at ss_100C_1v60 | 13.227 ns, 0.40 ns uncertainty, 5% OCV | +0.307 ns, func; shift +15.171 ns | run 15, slack |
| hold at ff_n40C_1v95 and tt_025C_1v80 | 50 ps uncertainty | +0.079 ns, func and shift | run 15, slack |
| scan shift | 25 MHz | met (shift mode, 40 ns) | run 15, slack |
| port budgets | samples 5.3, pilots 6.0, reset 7.3, body 5.3, response 6.6 ns | in the SDC, judged | run 14, sdc |
| body latency | exactly 10,240 cycles | 10,240 | testbench, every run |
| delays ready | at most 10,240 cycles after body sample 0 | 7,802 | testbench, every run |
| response | within 42,000 cycles of the last pilot, absent back-pressure | 35,138 at most | testbench |
| size | about 38,000 instances | 63,352 synthesized cells | run 15 |
| outline | near 3:2, long edge west | core 1,625.18 x 2,469.76 um, die 1,645.42 x 2,487.76 um (ratio 1.52) | floorplan check, run 15 |
| utilization | 45% | 44.9% | floorplan check, run 15 |
| pins | wide buses west in the documented order; clock, reset, scan south | in order | floorplan check, run 15 |
| layers | signals on li1 to met4 | no signal on met5 (run 14, routing); no li1 wire segment in 78,506 nets (li1 check, run 15) | run 14 and run 15 |
| IR drop | within 3% per rail, each SRAM at 4 mW | VDD 0.12%, VSS 0.12% on run 13's layout; not run on run 15's | run 14, ir |
| power | (no limit) | 85.6 mW on the workload, 49.6 mW of it in the SRAMs, run 13's layout | run 14, power |
| spares | 2 to 4% of cell area, kit in every 100 um square | 2.69%, kit in 270 of 270 squares, 1,430 of 2,412 spares mirrored against their rows | spare check, run 15 |
| SRAM clock pins | within 0.5 ns of the register mean | within +0.199 ns at ss (PH2) and +0.095 ns at ff | clock report, run 15 |
| DRC and LVS | clean | no DRC marker, LVS clean (SRAMs as black boxes) on run 13's layout; not run on run 15's, whose mirrored spares put supply pins on the opposite rails | run 14, drc and lvs |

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

## Tools

The project needs the `signoff` command, which makes the sign-off checks (only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Magic and Netgen, Python 3 with NumPy, and the sky130A PDK in `$PDK_ROOT`
(`sky130_fd_sc_hd`, `sky130_sram_macros`).

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run`): sign-off of lock, design, bench, coverage and mutants; the flow through placement; the floorplan and scan check, the kept-net check and the four-state reset check; `signoff run --early` on the placed database |
| `make final` | the flow to GDS in `build/flow/results/sky130hd/channel_estimator/base/`, the post-route ECO stage (`make eco`) included |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off on the final layout, then every own check and the targets table |
| `make check-kept`, `check-li1`, `check-reset-x`, `check-scan`, `check-spares`, `clock-report`, `check` | the project's own checks one by one |

Stages restart when the content of their inputs changes. `build/` holds every
generated file and is not part of the repository. The flow is flat, so there is
no hierarchy to time across and no flat-timing script.
