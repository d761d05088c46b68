# Channel tile sign-off

include = ["signoff/dsm_tile.limits.toml", "signoff/dsm_tile.sources.toml"]
design = "designs/dsm_tile.json"

[files]
synth = "build/dsm_tile/synth.v"
def = "build/dsm_tile/final.def"
gds = "build/dsm_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsm_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsm_tile.shift.sdc"]

# longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 1.0

# ring clock uncertainty
[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.008, 0.033]

# broadcast, run and core reset from the top's column bank
[[timing.port]]
name = "bcast_*"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tile_run"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tile_rst"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"

# drive outputs to the die edge
[[timing.port]]
name = "drive_data*"
output_ns = [0.0, 0.45]
load_ff = 4

# overload to the top's register
[[timing.port]]
name = "overload"
output_ns = [0.0, 0.25]
load_ff = 4

# configuration ring between neighbouring nodes
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tile_ring_rst"
input_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 6.0]
load_ff = 4

# scan chains, by the period of each chain's clock
# A scan input's least delay is in ns, from the top's route, and its longest 80% of the chain's clock.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.05, 0.8]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.05, 8.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
load_ff = 4

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

# clocks from the top's tree
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

# weight and mute commit crossing
[[crossing]]
scheme = "other"
from = ["u_ring.weight_i", "u_ring.weight_q", "u_ring.mute"]
to = ["u_weight.weight_i", "u_weight.weight_q", "active_mute"]
reason = "The active weight loads the pending weight through the commit clock gate. Its enable, bcast_commit, comes from the top's broadcast tree behind the top's synchronizer of the arm, which this level cannot see. The head node holds the pending weight and mute from the arm to the acknowledge, and the testbench's commit and mute runs cover the transfer."

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched during placement. Until then the ports stand unconnected in the RTL and in synthesis."

# lockup latches at the chain ends
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each scan chain ends in a lockup latch at its scan_out, which holds the last bit for half a cycle so that the next chain in the row can take it on a later clock."
