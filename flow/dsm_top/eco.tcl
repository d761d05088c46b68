# Macro top ECO on the routed release database

source flow/lib/eco_route.tcl

# Count the tiles' new flops into the chains that pass through them
eco_add_tile_chains $reports/stitch.chains.rpt {*}$::env(ECO_TILE_CHAINS)
