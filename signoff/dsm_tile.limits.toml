# Channel tile limits

kind = "block"
kit = "asap7"

# planned size, twice the estimate of 21,000 cells
cells = 42000

# tile share of the 2% static drop
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# core clock, functional, 1 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# configuration ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0

# tile outline at 58% utilization, frozen with the RTL of release 2.0
[[goal]]
figure = "die_area_um2"
max = 2161.7
