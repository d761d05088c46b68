# Macro top sign-off

include = "signoff/dsm_top.limits.toml"
design = "designs/dsm_top.json"
patience = 8

[files]
synth = "build/dsm_top/synth.v"
def = "build/dsm_top/final.def"
gds = "build/dsm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsm_top.shift.sdc"]

# longest bound on a crossing or an asynchronous input
[timing]
max_delay_ns = 1.0

# ring clock uncertainty
[[timing.clock]]
name = "ring_clk"
uncertainty_ns = [0.008, 0.033]

# port budgets, drivers and loads outside the macro
[[timing.port]]
name = "stream_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "frame_sync"
input_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "drive_*"
output_ns = [0.0, 0.39]
load_ff = 4

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.555]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

# scan ports, by the period of each chain's clock
[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 10

# hardened channel tile
[[macro]]
name = "dsm_tile"
lef = "build/dsm_tile/views/dsm_tile.lef"
gds = "build/dsm_tile/views/dsm_tile.gds"
lib = { slow = "build/dsm_tile/views/dsm_tile_slow.lib", typical = "build/dsm_tile/views/dsm_tile_typical.lib", fast = "build/dsm_tile/views/dsm_tile_fast.lib" }

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "Both resets are asserted asynchronously at the pins and released through their own reset synchronizer."

# levels and requests between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_tail.control_q", "u_ring_tail.arm_request_q", "u_ring_tail.cancel_request_q", "u_ring_tail.length_request_q", "u_ring_tail.clear_pulse_q", "u_ring_tail.outcome_clear_q", "u_commit.committed_q", "u_commit.cancelled_q", "u_commit.commit_toggle_q", "u_commit.cancel_toggle_q", "u_timebase.length_ack_q", "u_status.sticky_overload_q", "u_status.sticky_underrun_q", "u_broadcast.core_reset_q"]
reason = "Transmit enable, arm and cancel, the frame length request and acknowledge, the status clear, the request to clear the outcome levels, the core's commit state and outcome levels, its reset and its sticky status bits are levels held for several cycles of the receiving clock. Each passes a two-flop synchronizer. An outcome level flips at most once for each arm, and the next arm waits until the ring has recorded it."

# the core's busy level, seen by the ring head
[[crossing]]
scheme = "synchroniser"
from = ["u_commit.busy_q"]
reason = "The core's busy level is held from the arm until the core returns to idle, many clk cycles, and passes the two-flop synchronizer u_ring_tail.u_busy_sync. Its synchronous reset to 1 is the ring reset synchronizer's output, a ring_clk register, so the reset adds no crossing. It leaves reset four ring_clk edges ahead of the ring nodes, so the head sees the core's own level from the first edge that takes a word and never sees it idle while the core holds a commit. The head opens on the third ring_clk edge after the core returns to idle."

# frame length word
[[crossing]]
scheme = "qualified"
from = ["u_ring_tail.length_hold_q"]
to = ["u_timebase.length_next_q"]
reason = "The word is held from the request until the acknowledge returns, and the core captures it only after the synchronized request."

# scan chains
[[inserted]]
hold = { scan_en = 0, "g_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched during placement. Until then the ports stand unconnected in the RTL and in synthesis, and the tiles' scan inputs are tied low, so they are held low for the comparison."

# lockup latches at the ends of the top's own chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Chains 10 to 12 end in a lockup latch at their scan_out, which holds the last bit for half a cycle so that a register on a later clock branch can take it."
