# Thurso-RBU, revision A0: the specification's sign-off limits.
# Slow corner SS (0.63 V, 100 C) with 5% OCV; hold also at FF.

kind = "block"
kit = "asap7"
cells = 100000                 # planned size: 91,368 cells at the first synthesis, TRACKER_ENTRIES 8

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # M1 to M7 signal
top_supply_layer = "M9"        # M8 and M9 power

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0

[timing]
max_slew_ns = 0.120            # data transition, A0

# Clocks: main 900 MHz, AHB 400 MHz (asynchronous), scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]

# Port budgets: external delay at each interface
[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_checks_per_cycle"
min = 4.0

[[goal]]
figure = "bench_copy_read_lines_per_cycle"
min = 0.5

[[goal]]
figure = "bench_copy_write_lines_per_cycle"
min = 0.5

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline, from RTL freeze: the L's bounding box at 52% starting utilization
# (257.202 by 246.780 um, notch a third of the width by 40% of the height)
[[goal]]
figure = "die_area_um2"
max = 63473.0
