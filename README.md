# Channel estimator

`channel_estimator` is the TDS-OFDM channel estimator and header-interference
canceller of our terrestrial TV demodulator. It correlates each frame's
420-sample PN header against the known sequence to find up to eight echo
delays, subtracts the header's tail from the first 256 body samples, fits a
complex gain to each delay from the frame's 128 pilots, and sends the equalizer
the frequency response on all 3,780 carriers. It is one flat block in sky130
(`sky130_fd_sc_hd`) with nine SRAM macros, on one clock, `clk_core`, at 75.6 MHz.

![Routed layout of run 10, drawn by scripts/layout_picture.py](doc/layout.png)

## Status

The block is **not signed off**. The last full sign-off run (run 11, on the
layout of run 10, whose netlist comes from the RTL of commit f4cdf5b) ended `SIGNOFF FAIL`:
23 checks passed, and rtl, antenna, drc, lvs, clocks, electrical, faults and record failed.
Timing closes in both modes at every corner (worst setup slack +0.357 ns, hold +0.119 ns),
and function, equivalence, gate simulation, power (84.0 mW on the workload) and IR drop pass. What fails stands in `signoff/pending` with
its figure and cause:

- antenna: 188 nets over the ratio, because the repair after detailed routing was left out;
- electrical and clocks: slew on the antenna diodes and the clock root wire, dout0 load on two SRAMs, one clock pin at 192 ps;
- drc and lvs: the KLayout deck finds no marker and LVS no open, short or port fault, but the GDS holds the metal fill on the wrong layers (the flow's stock layer map), so both fail their GDS-against-database item;
- rtl: sign-off's RTL-to-netlist comparison fails, while the netlist-to-netlist equivalence and every gate-level run pass; the cause is not found yet;
- faults: three of the five planted faults of the project's own checks do not yet show (the spare fault while the spare kit fails, and two whose project copies lack built files or rebuild them), and record: no `runs/signoff.csv` yet;
- the project's own targets: size (60,431 cells against about 38,000), utilization (46.8% against 45%) and the spare kit in 18 of 193 squares.

The next step is an ECO stage on the routed database (antenna repair,
`repair_design`, a clock buffer at the pin, incremental route) and a core widened
to about 1,595 um for 45%. The respin (A1) has not been started, and one weakness
stands in its way: the kept nets `pilot_start` and `sticky_status_bit` have no reader in
this revision, so the floorplan's dead-logic pass removes them (found by the kept-net check's
review of the placed database); the flow must hold their drivers before the respin can tap
them. The test command takes about 21 minutes at 4 cores, against the 20 aimed at.

RTL freeze: the RTL is frozen at commit 1715c45. A later RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the runs named in `runs/`: the netlist from the RTL of commit f4cdf5b, the layout from the flow of commit 54e07bf, and the testbench figures from the RTL of commit 1715c45.

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup at ss_100C_1v60 | 13.227 ns, 0.40 ns uncertainty, 5% OCV | +0.357 ns, func and shift | run 11, slack |
| hold at ff_n40C_1v95 and tt_025C_1v80 | 50 ps uncertainty | +0.119 ns, func and shift | run 11, slack |
| scan shift | 25 MHz | met (shift mode, 40 ns) | run 11, slack |
| port budgets | samples 5.3, pilots 6.0, reset 7.3, body 5.3, response 6.6 ns | in the SDC, judged | run 11, sdc |
| body latency | exactly 10,240 cycles | 10,240 | testbench, every run |
| delays ready | at most 10,240 cycles after body sample 0 | 7,802 | testbench, every run |
| response | within 42,000 cycles of the last pilot | 35,346 at most | testbench |
| size | about 38,000 instances | 60,431 synthesized cells | run 05 |
| outline | near 3:2, long edge west | core 1,563.08 x 2,469.76 um, die 1,583.32 x 2,487.76 um | run 06 |
| utilization | 45% | 46.8% | run 10 |
| pins | wide buses west in the documented order; clock, reset, scan south | in order | floorplan check, run 10 |
| layers | signals on li1 to met4 | no signal on met5 | run 11, routing |
| IR drop | within 3% per rail, each SRAM at 4 mW | VDD 0.12%, VSS 0.11% | run 11, ir |
| spares | 2 to 4% of cell area, kit in every 100 um square | 2.47%, kit missing in 18 of 193 squares | check_spares, run 07 |
| DRC and LVS | clean | deck and extraction clean; fill on the wrong GDS layers | run 11 |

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
| `make final` | the flow to GDS in `build/flow/results/sky130hd/channel_estimator/base/` |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off on the final layout, then every own check and the targets table |
| `make check-kept`, `check-reset-x`, `check-scan`, `check-spares`, `clock-report`, `check` | the project's own checks one by one |

Stages restart when the content of their inputs changes. `build/` holds every
generated file and is not part of the repository. The flow is flat, so there is
no hierarchy to time across and no flat-timing script.
