# Channel tile, functional mode

set func_period 1000
set clk_period $func_period
set scan_shift 0

source [file join [file dirname [info script]] dsm_tile.common.sdc]
