# Channel estimator

`channel_estimator` is the TDS-OFDM channel estimator and header-interference
canceller of our terrestrial TV demodulator. It correlates each frame's
420-sample PN header against the known sequence to find up to eight echo
delays, subtracts the header's tail from the first 256 body samples, fits a
complex gain to each delay from the frame's 128 pilots, and sends the equalizer
the frequency response on all 3,780 carriers. It is one flat block in sky130
(`sky130_fd_sc_hd`) with nine SRAM macros, on one clock, `clk_core`, at 75.6 MHz.

![Routed layout of run 13 (metal fill hidden), drawn by scripts/layout_picture.py](doc/layout.png)

## Status

The block is **not signed off**. The last whole sign-off run (run 14, on the
layout of run 13: RTL of commit 90b4da7, flow of commit 6d614d1) ended
`SIGNOFF FAIL` with 22 checks passed. DRC, LVS and the RTL-to-netlist
comparison now pass as well (they show as failed in run 14 only because their
pending rows, now removed, were still listed), and the figures are recorded in
`runs/signoff.csv`. What fails stands in `signoff/pending` with its figure and
cause:

- slack: one setup endpoint at -0.082 ns (func, ss), through a weak buffer that the ECO stage left;
- electrical: slew over 0.75 ns on 14 pins and load over the limit on 6, mostly on nets the ECO stage buffered badly, and one delay-line dout0 at 67.9 fF;
- antenna: 15 nets, 14 of them SRAM inputs that a diode cannot repair;
- clocks: two spare flops' clock pins at 254 ps at tt against 150 ps;
- faults: two planted faults cannot show while their checks fail on the clean build;
- the project's own targets: size (63,352 cells against about 38,000), the spare kit in 263 of 270 squares, and one SRAM clock pin at +0.520 ns from the register mean.

Since run 11, the lag 255 alias of the direct path is corrected in the
correlator, the tracker keeps its slot load strobes for the respin, the
interface requires a flush word after every reset, synthesis keeps the RTL's
register names (which sign-off's RTL comparison needs), the core is wider for
45% utilization, a buffer at the clock pin drives the tree, the metal fill is
streamed to the kit's fill layers, and a scripted ECO stage repairs slew, load,
timing and antennas on the routed database. The design review's rows R13 to
R17 record the cases behind the RTL and interface changes.

The ECO stage of run 13 repaired on the extracted SPEF, and the nets it split
got wire-load estimates, so it left weak buffers at the drivers of long wires:
they cause the setup miss and most of the slew misses of run 14. The stage now
repairs on placement estimates (commit e306c42), and the spare placement no
longer misses the strips west of HW; neither fix has been through a whole
sign-off yet. The respin (A1) has not been started. Its weaknesses, found by
reasoning: the status snapshot's bit for the sticky flag is a constant in this
revision, so synthesis removed its flop and the respin needs a spare flop for it
besides the flag; and a via landing on a cell pin has an li1 pad, so cutting or
adding a connection may change li1 if the pad reaches past the pin. The test
command (`make ci`) took 36 minutes in a clean clone on 4 cores, against the 20
aimed at.

RTL freeze: the RTL is frozen at commit bbe78b0. The changes since the earlier
freeze (commit 1715c45) come from review findings R14 and R16. A later RTL
change needs a reason from a report, a review finding or a failing test.

## Targets and results

Figures come from the runs named in `runs/`: the netlist and layout of run 13
(RTL of commit 90b4da7, flow of commit 6d614d1) and its sign-off, run 14. The
testbench figures are from the RTL of commit 90b4da7.

| Target | Specification | Measured | Source |
|---|---|---|---|
| setup at ss_100C_1v60 | 13.227 ns, 0.40 ns uncertainty, 5% OCV | -0.082 ns, func (1 endpoint); shift +15.538 ns | run 14, slack |
| hold at ff_n40C_1v95 and tt_025C_1v80 | 50 ps uncertainty | +0.105 ns, func and shift | run 14, slack |
| scan shift | 25 MHz | met (shift mode, 40 ns) | run 14, slack |
| port budgets | samples 5.3, pilots 6.0, reset 7.3, body 5.3, response 6.6 ns | in the SDC, judged | run 14, sdc |
| body latency | exactly 10,240 cycles | 10,240 | testbench, every run |
| delays ready | at most 10,240 cycles after body sample 0 | 7,802 | testbench, every run |
| response | within 42,000 cycles of the last pilot, absent back-pressure | 35,346 at most | testbench |
| size | about 38,000 instances | 63,352 synthesized cells | run 13 |
| outline | near 3:2, long edge west | core 1,625.18 x 2,469.76 um, die 1,645.42 x 2,487.76 um (ratio 1.52) | run 13 |
| utilization | 45% | 44.7% | floorplan check, run 13 |
| pins | wide buses west in the documented order; clock, reset, scan south | in order | floorplan check, run 13 |
| layers | signals on li1 to met4 | no signal on met5, no li1 wire segment | run 14, routing; li1 check, run 13 |
| IR drop | within 3% per rail, each SRAM at 4 mW | VDD 0.12%, VSS 0.12% | run 14, ir |
| power | (no limit) | 85.6 mW on the workload, 49.6 mW of it in the SRAMs | run 14, power |
| spares | 2 to 4% of cell area, kit in every 100 um square | 2.72%, kit in 263 of 270 squares | spare check, run 13 |
| SRAM clock pins | within 0.5 ns of the register mean | PH2 at +0.520 ns at ss, the others within +0.389 ns | clock report, run 13 |
| DRC and LVS | clean | no DRC marker, LVS clean (SRAMs as black boxes) | run 14, drc and lvs |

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
