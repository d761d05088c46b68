# Tile routing

source flow/lib/route.tcl
