# Macro top power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Keep the grid's lower layers off the tiles' edges
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
dict for {channel inst} $tiles {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Rails under the rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps in the west strip, the first clear of the M9 pair at the west end
set strap_width 0.216
set strap_step 5.4
set strip_straps [expr {int(floor(($west - $::env(MACRO_HALO) - $strap_width) / $strap_step))}]
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
  -pitch [expr {2 * $strap_step}] -offset $strap_step -number_of_straps $strip_straps -snap_to_grid

# One pair of straps in each channel between the columns
set pair_gap 4.0
set first_channel [expr {$array_x + $tile_width + $channel_x / 2 - $margin_x}]
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing [expr {$pair_gap - $strap_width}] \
  -pitch $column_pitch -offset [expr {$first_channel - $pair_gap / 2}] \
  -number_of_straps [expr {2 * ($columns - 1)}] -snap_to_grid

# Straps in the middle channel, in line with the tiles' own straps
# Both rows have their straps at the same x, and the tile's pins keep clear of them, so these
# short straps never stand in front of a pin.
set tile_straps {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend tile_straps [list [$box xMin] [$box xMax] [$mterm getSigType]]
      }
    }
  }
}
set tile_straps [lsort -integer -index 0 $tile_straps]
set strap_count [llength $tile_straps]
set tile_strap_width [expr {double([lindex $tile_straps 0 1] - [lindex $tile_straps 0 0]) / $dbu}]
set tile_strap_step [expr {double([lindex $tile_straps 1 0] - [lindex $tile_straps 0 0]) / $dbu}]
for {set index 1} {$index < $strap_count} {incr index} {
  set step [expr {[lindex $tile_straps $index 0] - [lindex $tile_straps [expr {$index - 1}] 0]}]
  if {abs($step - $tile_strap_step * $dbu) > 1} {
    error "the tile's M5 straps are not evenly spaced"
  }
}
set tile_first [expr {double([lindex $tile_straps 0 0]) / $dbu + $tile_strap_width / 2}]
set tile_starts [expr {[lindex $tile_straps 0 2] eq "POWER" ? "POWER" : "GROUND"}]
puts [format "== tile straps: %d on M5, %.3f um wide, %.3f um apart, first %s" \
  $strap_count $tile_strap_width $tile_strap_step $tile_starts]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$array_x + $column * $column_pitch + $tile_first - $margin_x}]
  add_pdn_stripe -grid top -layer M5 -width $tile_strap_width \
    -spacing [expr {$tile_strap_step - $tile_strap_width}] -pitch [expr {2 * $tile_strap_step}] \
    -offset $x -starts_with $tile_starts -number_of_straps $strap_count
}

# M8 mesh, symmetric about the middle channel
# VDD runs along the middle channel. A tile of either row then meets the straps of each net at the
# same heights of its own, every MESH_PITCH along each of its straps, and the tile's grid sign-off
# can be fed at exactly those points. Each strap is drawn with its mirror or not at all, so that both
# rows keep the same landings at any tile height. pdngen refuses a strap whose centre lies less than a
# whole strap width below the core's top unless it may leave the core, although it fits.
set mesh_width 1.6
set mesh_pitch $::env(MESH_PITCH)
set middle [expr {$tile_height + $channel_y / 2}]
foreach {net first} [list VDD 0.0 VSS [expr {$mesh_pitch / 2}]] {
  for {set distance $first} {$distance + $mesh_width / 2 <= $middle} {set distance [expr {$distance + $mesh_pitch}]} {

    # Leave out a VSS strap inside the middle channel, where the channel's own pair below serves its
    # cells and the strap would overlap the short straps too little for a stack
    if {$net eq "VSS" && $distance < $channel_y / 2} {
      continue
    }
    foreach y [lsort -unique -real [list [expr {$middle - $distance}] [expr {$middle + $distance}]]] {
      add_pdn_stripe -grid top -layer M8 -width $mesh_width -nets $net -pitch $mesh_pitch -offset $y \
        -number_of_straps 1 -extend_to_boundary -allow_out_of_core
    }
  }
}

# Add a VSS strap on each side of the middle channel's VDD, for the channel's own cells
# Each overlaps the channel's short straps by 1 um. Closer to the VDD strap, pdngen drops them.
set channel_vss [expr {$channel_y / 2 - $::env(MACRO_HALO) - 1.0 + $mesh_width / 2}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -nets VSS -pitch [expr {2 * $channel_vss}] \
  -offset [expr {$middle - $channel_vss}] -number_of_straps 2 -extend_to_boundary

# M9 mesh across it, both meshes out to the die's edges
# Without the extension pdngen would trim each M8 strap at the last M9 strap of its net, short of
# the tiles' outermost straps.
set top_pitch $::env(M9_PITCH)
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$top_pitch / 2 - $mesh_width}] \
  -pitch $top_pitch -offset $mesh_width -starts_with POWER -extend_to_boundary

# Vias within the grid
# The kit's deck wants wider cut spacing between M8 and M9 than pdngen's default arrays give.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

pdngen

puts "== via stacks from M5 to M8"
source flow/dsm_top/stacks.tcl

# Give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Check that each net is one piece
foreach net {VDD VSS} {
  check_power_grid -net $net
}
