# Macro top, scan shift

set clk_period 10000
set scan_shift 1
set scan_output_share 0.2

source [file join [file dirname [info script]] dsm_top.common.sdc]
