# Macro top power at SS, release 1.1 ECO

include = "signoff/$config.toml"
name = "$config-SS"

[vars]
config = "dsm_top_eco"

# Set every tile instance to power_mw of the tile's own run at SS (dsm_tile_eco-SS).
# The figure is written out because a [vars] entry is substituted as text,
# which power.macro_mw does not take. A [[macro]] report cannot stand in:
# the tile's entry is in the included file, and a report of a run with
# --only leaves the tile with no power at all.
[power]
corner = "SS"
macro_mw.dsm_tile = 0.68445
