# Macro top, functional mode

set clk_period 1111
set scan_shift 0

# The scan outputs are not sampled in this mode. They keep the whole period, so that the chain ends
# from the east tiles stay timed without an exception.
set scan_output_share 0.0

source [file join [file dirname [info script]] dsm_top.common.sdc]
