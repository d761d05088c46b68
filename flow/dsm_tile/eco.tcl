# Tile ECO on the routed release database

source flow/lib/eco_route.tcl
