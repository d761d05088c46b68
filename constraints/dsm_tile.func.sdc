# Channel tile, functional mode

set clk_period 1000
set scan_shift 0

source [file join [file dirname [info script]] dsm_tile.common.sdc]
