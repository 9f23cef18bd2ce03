# ipu_eco: router input port tile, ECO revision

# Equal to the base revision's limits but for the hold uncertainty (10 ps)
# and the data slew limit (100 ps)

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[timing]
max_slew_ns = 0.100            # data nets; clock nets 80 ps are measured by the project

# Ports, functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "xb_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Power and layers
[limits]
ir_drop_pct = 2.5

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x28 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency
[[goal]]
figure = "bench_throughput_pct"
min = 99.5

[[goal]]
figure = "bench_head_rate_pct"
min = 99.5

[[goal]]
figure = "bench_latency_cycles"
max = 7

# Outline fixed at RTL freeze: L in a 281.88 x 187.92 um box
[[goal]]
figure = "die_area_um2"
min = 52970
max = 52972
