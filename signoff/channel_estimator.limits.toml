# Channel estimator and header-interference canceller: the specification's limits.
kind = "block"
kit = "sky130hd"

# Ceiling: twice the planned 38,000 instances
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is taken at 4 mW in the power and IR-drop analysis
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Clock: 75.6 MHz in the functional mode, 25 MHz in scan shift
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.227
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# Functional mode port budgets, counted from the mean clock arrival
[[timing.port]]
name = ["clk_core"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["sample_in_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["body_out_*"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["pilot_in_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["response_out_*"]
modes = ["func"]
input_ns = [0.0, 6.6]
output_ns = [0.0, 6.6]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 7.3]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Scan shift mode: every port, 40% of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of the abutting blocks, every mode
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_min_body_latency_cycles"
min = 10240
max = 10240

[[goal]]
figure = "bench_max_body_latency_cycles"
min = 10240
max = 10240

[[goal]]
figure = "bench_max_delays_ready_cycles"
max = 10240

[[goal]]
figure = "bench_max_response_cycles"
max = 42000

# Outline at RTL freeze: the die that 45% standard-cell utilization gives
# (1,645.42 x 2,487.76 um, long edge west)
[[goal]]
figure = "die_area_um2"
max = 4094000
