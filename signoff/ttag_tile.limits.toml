# Minicoy-TTAG tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: 1.6:1 at 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6860
