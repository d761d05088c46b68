# Channel tile, scan shift

set clk_period 10000
set scan_shift 1

source [file join [file dirname [info script]] dsm_tile.common.sdc]
