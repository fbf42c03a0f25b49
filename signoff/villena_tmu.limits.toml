# Villena-TMU, tag match unit: the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 150,000 cells at 64 segments, with a stamp per slot; this is a ceiling at twice that
cells = 300000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each 128x64 macro at full activity
[power]
macro_mw.fakeram7_128x64 = 1.5

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# functional port budgets by interface
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload: one header and one lookup every five cycles
[[goal]]
figure = "bench_cycles_per_pair"
max = 5.0

# idle-block latency with the match in the first row read
[[goal]]
figure = "bench_specific_latency_cycles"
max = 6

[[goal]]
figure = "bench_wildcard_latency_cycles"
max = 10

# outline fixed at RTL freeze: 257.742 x 186.570 um, 56% starting utilization, 1.4:1
[[goal]]
figure = "die_area_um2"
min = 48080
max = 48090
