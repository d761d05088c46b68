# Tile power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails under the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 straps are the tile's supply pins. VSS and VDD alternate every 5.376 um (112 tracks), so each
# net has a strap every 10.752 um over the whole core height, on the track grid. The top lands its via
# stacks on them at its own fixed pitch along the straps.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 5.16 -pitch 10.752 -offset 2.676 -snap_to_grid

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
