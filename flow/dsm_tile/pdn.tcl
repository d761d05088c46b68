# Tile power grid

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails under the rows
set rail_pitch 0.54
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins

# Horizontal M4 straps, VSS and VDD in turn, each over a rail of its own net
# They join the M5 straps of their net across the tile and feed the rail below them along its length.
# The pitch must be an even number of rail pitches, so that the VDD strap lies on a VDD rail.
set m4_width 0.12
set m4_pitch [expr {20 * $rail_pitch}]
add_pdn_stripe -grid tile -layer M4 -width $m4_width -spacing [expr {($m4_pitch - $rail_pitch) / 2 - $m4_width}] \
  -pitch $m4_pitch -offset [expr {round($m4_pitch / 4 / $rail_pitch) * $rail_pitch}]

# The M5 straps are the tile's supply pins. VSS and VDD alternate every 5.376 um (112 tracks), so each
# net has a strap every 10.752 um over the whole core height, on the track grid. The top lands its via
# stacks on them at its own fixed pitch along the straps.
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 5.16 -pitch 10.752 -offset 2.676 -snap_to_grid

# Without the M2 to M4 connection pdngen stops on the rails under the M4 straps (PDN-0179). With it,
# it finds no via for a rail that runs under a strap (PDN-0110) and says the rail is cut off
# (PDN-0242). The single-cut stacks below join those rails to their straps.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M4}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}

pdngen

# Tie each M4 strap to the rail under it every 20 M3 tracks, clear of the M5 straps
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m3 [$tech findLayer M3]
set via_m2_m3 [$tech findVia VIA23]
set via_m3_m4 [$tech findVia VIA34]
set m3_x [[$block findTrackGrid $m3] getGridX]
set tie_step [expr {20 * ([lindex $m3_x 1] - [lindex $m3_x 0])}]
set strap_clearance [expr {round(0.3 * $dbu)}]

# The M3 pad is made 40 nm long to meet the least area of M3.
set pad_half_width [expr {[$m3 getWidth] / 2}]
set pad_half_length [expr {round(0.02 * $dbu)}]

proc grid_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set m5_straps [concat [grid_boxes VDD M5] [grid_boxes VSS M5]]
foreach net_name {VDD VSS} {
  set rails [grid_boxes $net_name M2]
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set ties 0
  foreach strap [grid_boxes $net_name M4] {
    lassign $strap x1 y1 x2 y2
    set rail_y ""
    foreach rail $rails {
      set centre [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}]
      if {$centre > $y1 && $centre < $y2} {
        set rail_y $centre
      }
    }
    if {$rail_y eq ""} {
      error "$net_name: no rail under the M4 strap at y [expr {double($y1) / $dbu}]"
    }
    for {set x [lindex $m3_x 0]} {$x < $x2} {incr x $tie_step} {
      if {$x - $pad_half_width < $x1} {
        continue
      }
      set clear 1
      foreach m5 $m5_straps {
        if {$x > [lindex $m5 0] - $strap_clearance && $x < [lindex $m5 2] + $strap_clearance} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      odb::dbSBox_create $swire $m3 [expr {$x - $pad_half_width}] [expr {$rail_y - $pad_half_length}] \
        [expr {$x + $pad_half_width}] [expr {$rail_y + $pad_half_length}] STRIPE
      odb::dbSBox_create $swire $via_m2_m3 $x $rail_y STRIPE
      odb::dbSBox_create $swire $via_m3_m4 $x $rail_y STRIPE
      incr ties
    }
  }
  puts "== $net_name: $ties rail ties under [llength [grid_boxes $net_name M4]] M4 straps"
}

# Check that each net is one piece
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}
