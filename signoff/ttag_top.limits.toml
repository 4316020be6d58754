# Minicoy-TTAG top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0

# Clocks: core 1.122 GHz, register ring 50 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "ring"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "ring"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = "jet_in_*"
modes = ["func", "ring"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "trig_out_*"
modes = ["func", "ring"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["l1a_*", "ro_*"]
modes = ["func", "ring"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "ring_*"
modes = ["func", "ring"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_cycles_per_crossing"
max = 28

[[goal]]
figure = "bench_triplets_per_crossing"
min = 220

[[goal]]
figure = "bench_max_latency_cycles"
max = 64

# Outline at RTL freeze: the placed top's die, 552.2 x 192.46 um
[[goal]]
figure = "die_area_um2"
max = 106280
