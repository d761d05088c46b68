# Tile placement

# Place both rows
# The south row is mirrored, so both rows face their drive pins to the die edge and their other pins
# to the middle channel.
set south_y $margin_y
set north_y [expr {$margin_y + $tile_height + $channel_y}]
dict for {channel inst} $tiles {
  set column [expr {$channel % $columns}]
  set x [expr {$array_x + $column * $column_pitch}]
  if {$channel < $columns} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# A box of a tile's master where the tile stands, R0 or MX
proc placed_box {inst box} {
  set origin [$inst getBBox]
  set height [[$inst getMaster] getHeight]
  set x1 [expr {[$origin xMin] + [$box xMin]}]
  set x2 [expr {[$origin xMin] + [$box xMax]}]
  switch [$inst getOrient] {
    R0 {
      set y1 [expr {[$origin yMin] + [$box yMin]}]
      set y2 [expr {[$origin yMin] + [$box yMax]}]
    }
    MX {
      set y1 [expr {[$origin yMin] + $height - [$box yMax]}]
      set y2 [expr {[$origin yMin] + $height - [$box yMin]}]
    }
    default {
      error "tile [$inst getName] stands [$inst getOrient]"
    }
  }
  return [list $x1 $y1 $x2 $y2]
}
