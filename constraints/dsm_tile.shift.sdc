# Channel tile, scan shift

set clk_period 10000

# Keep the crossing bounds of func
# A bound of one shift period would let a crossing word spread over ten func cycles unseen, so every
# mode bounds the crossings by the func period, the tighter of the two.
set func_period 1000
set scan_shift 1

source [file join [file dirname [info script]] dsm_tile.common.sdc]
