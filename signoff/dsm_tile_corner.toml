# Channel tile power at another corner

include = "signoff/$config.toml"
name = "$config-$corner"

# sign-off corner names for ASAP7 (SS, TT, FF)
[vars]
config = "dsm_tile"
corner = "SS"

[power]
corner = "$corner"
