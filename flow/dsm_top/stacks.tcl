# Via stacks from M5 to M8

# Each stack climbs on free M7 tracks only, so it leaves the reserved tracks alone. Where an M5 strap,
# the top's own or a tile's supply pin, crosses an M8 strap of its net, free M7 tracks over the strap,
# no two of them neighbours, get a column of single vias on every second M6 track.

# Vias and rows
set via_m5_m6 [$tech findVia VIA56]
set via_m6_m7 [$tech findVia VIA67]
set via_m7_m8 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m6_y [[$block findTrackGrid $m6] getGridY]
set m6_origin [lindex $m6_y 0]
set row_pitch [expr {2 * ([lindex $m6_y 1] - $m6_origin)}]
set wire_half [expr {[$m6 getWidth] / 2}]

# The vias reach 27 nm above and below their cut. The M6 and M7 pads are made 72 and 80 nm long,
# to meet the least area of those layers.
set row_half [expr {round(0.027 * $dbu)}]
set m6_half [expr {round(0.036 * $dbu)}]
set m7_shortest [expr {round(0.08 * $dbu)}]

# Supply boxes of one layer: the grid's own shapes, and the tiles' pins on it unless only the grid's
proc supply_boxes {net_name layer_name {grid_only 0}} {
  global block tiles
  set boxes {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$grid_only} {
    return $boxes
  }
  dict for {channel inst} $tiles {
    set iterm [$inst findITerm $net_name]
    if {$iterm eq "NULL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [placed_box $inst $box]
        }
      }
    }
  }
  return $boxes
}

# Build one stack where a vertical M5 box crosses a horizontal M8 box
proc build_stack {swire strap mesh} {
  global m6 reserved_layer reserved_pitch via_m5_m6 via_m6_m7 via_m7_m8
  global m6_origin row_pitch row_half m6_half wire_half m7_shortest
  lassign $strap x1 y1 x2 y2
  lassign $mesh mx1 my1 mx2 my2
  # Leave a free track between columns
  # Cuts on neighbouring M7 tracks stand 32 nm apart, and V6 and V7 need 45 nm.
  set columns {}
  foreach x [free_m7_tracks $x1 $x2] {
    if {[llength $columns] == 0 || $x - [lindex $columns end] >= 2 * $reserved_pitch} {
      lappend columns $x
    }
  }
  set low [expr {max($y1, $my1) + $row_half}]
  set high [expr {min($y2, $my2) - $row_half}]
  set rows {}
  set first [expr {int(ceil(double($low - $m6_origin) / $row_pitch))}]
  for {set y [expr {$m6_origin + $first * $row_pitch}]} {$y <= $high} {incr y $row_pitch} {
    lappend rows $y
  }
  if {[llength $columns] == 0 || [llength $rows] == 0} {
    return 0
  }
  set left [lindex $columns 0]
  set right [lindex $columns end]
  foreach y $rows {
    odb::dbSBox_create $swire $m6 [expr {$left - $m6_half}] [expr {$y - $wire_half}] \
      [expr {$right + $m6_half}] [expr {$y + $wire_half}] STRIPE
  }
  set bottom [expr {[lindex $rows 0] - $row_half}]
  set top [expr {max([lindex $rows end] + $row_half, $bottom + $m7_shortest)}]
  foreach x $columns {
    odb::dbSBox_create $swire $reserved_layer [expr {$x - $wire_half}] $bottom \
      [expr {$x + $wire_half}] $top STRIPE
    foreach y $rows {
      foreach via [list $via_m5_m6 $via_m6_m7 $via_m7_m8] {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
  }
  return [expr {[llength $columns] * [llength $rows]}]
}

# Land the top's own M5 straps on every second M8 strap of their net only
# The tiles need every landing, but the top's own straps in the west strip and the channels did with
# half as many, and each stack takes M6 and M7 tracks from the top's routes.
set middle_dbu [expr {[[$block getCoreArea] yMin] + round($middle * $dbu)}]
set mesh_pitch_dbu [expr {round($mesh_pitch * $dbu)}]
proc coarse_mesh {net_name mesh} {
  global middle_dbu mesh_pitch_dbu
  set distance [expr {abs(([lindex $mesh 1] + [lindex $mesh 3]) / 2 - $middle_dbu)}]
  if {$net_name eq "VSS"} {
    set distance [expr {$distance - $mesh_pitch_dbu / 2}]
  }
  return [expr {round(double($distance) / $mesh_pitch_dbu) % 2 == 0}]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set own [supply_boxes $net_name M5 1]
  set straps [supply_boxes $net_name M5]
  set meshes [supply_boxes $net_name M8]
  set stacks 0
  set cuts 0
  set least 1000000
  set most 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    set landings 0
    foreach mesh $meshes {
      lassign $mesh mx1 my1 mx2 my2
      if {$x1 >= $mx2 || $x2 <= $mx1 || $y1 >= $my2 || $y2 <= $my1} {
        continue
      }
      if {$strap in $own && ![coarse_mesh $net_name $mesh]} {
        continue
      }
      set count [build_stack $swire $strap $mesh]
      if {$count == 0} {
        error "$net_name: no room for a stack at M5 [join $strap] and M8 [join $mesh]"
      }
      incr landings
      incr cuts $count
    }
    if {$landings == 0} {
      error "$net_name: the M5 strap at [join $strap] meets no M8 strap"
    }
    incr stacks $landings
    set least [expr {min($least, $landings)}]
    set most [expr {max($most, $landings)}]
  }
  puts "== $net_name: $stacks stacks on [llength $straps] M5 straps, $least to $most each, $cuts cuts a level"
}
