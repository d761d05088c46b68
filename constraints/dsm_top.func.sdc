# Macro top, functional mode

set func_period 1000
set clk_period $func_period
set scan_shift 0

# Budget the scan outputs lightly
# They are not sampled in this mode, but stay timed with no exception. The chain ends of the east
# tiles need most of the period to cross the block, so the share is 1%.
set scan_output_share 0.01

source [file join [file dirname [info script]] dsm_top.common.sdc]
