# Macro top limits

kind = "block"
kit = "asap7"

# planned size of the top's own logic, twice the estimate of 12,000 cells
cells = 24000

# top share of the 2% static drop
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# sample stream and ready
[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# frame sync
[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 0.61]

# power stage drive
[[timing.port]]
name = "drive_*"
modes = ["func"]
output_ns = [0.0, 0.39]

# status
[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.555]

# configuration ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# one input sample every four cycles
[[goal]]
figure = "bench_input_cycles_per_sample"
max = 4.0

# four drive samples a cycle on each of at least 12 channels
[[goal]]
figure = "bench_drive_samples_per_cycle"
min = 48.0

# macro outline from the tile, channels of at most 10 um and the west strip, frozen with the RTL of release 2.0
[[goal]]
figure = "die_area_um2"
max = 51449.3
