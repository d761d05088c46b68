# Reserved M7 tracks

# Every third M7 track, counted from the first one of the die, belongs to the chip. A blockage of the
# track's wire width over the whole die keeps every shape of the top off it, supply shapes included.
set reserved_layer [$tech findLayer M7]
set reserved_grid [$block findTrackGrid $reserved_layer]
if {[$reserved_grid getNumGridPatternsX] != 1} {
  error "M7 tracks are not one pattern"
}
set reserved_x [$reserved_grid getGridX]
set reserved_origin [lindex $reserved_x 0]
set reserved_pitch [expr {[lindex $reserved_x 1] - $reserved_origin}]
set reserved_half [expr {[$reserved_layer getWidth] / 2}]

# Free M7 tracks whose wire lies within xmin to xmax, in database units
proc free_m7_tracks {xmin xmax} {
  global reserved_origin reserved_pitch reserved_half
  set first [expr {int(ceil(double($xmin + $reserved_half - $reserved_origin) / $reserved_pitch))}]
  set last [expr {int(floor(double($xmax - $reserved_half - $reserved_origin) / $reserved_pitch))}]
  set tracks {}
  for {set index $first} {$index <= $last} {incr index} {
    if {$index % 3 != 0} {
      lappend tracks [expr {$reserved_origin + $index * $reserved_pitch}]
    }
  }
  return $tracks
}

# M7 shapes of any special net that lie on a reserved track
proc reserved_track_shapes {} {
  global block reserved_layer reserved_origin reserved_pitch reserved_half
  set hits {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set boxes [$box getViaBoxes]
        } else {
          set boxes [list $box]
        }
        foreach shape $boxes {
          if {[$shape getTechLayer] ne $reserved_layer} {
            continue
          }
          set low [expr {[$shape xMin] - $reserved_half - $reserved_origin}]
          set high [expr {[$shape xMax] + $reserved_half - $reserved_origin}]
          set first [expr {int(ceil(double($low) / $reserved_pitch))}]
          set last [expr {int(floor(double($high) / $reserved_pitch))}]
          for {set index $first} {$index <= $last} {incr index} {
            if {$index % 3 == 0} {
              lappend hits "[$net getName] at x [$shape xMin]"
            }
          }
        }
      }
    }
  }
  return $hits
}

# Block the reserved tracks
set die [$block getDieArea]
set reserved_count 0
for {set index 0} {$index < [llength $reserved_x]} {incr index 3} {
  set x [lindex $reserved_x $index]
  odb::dbObstruction_create $block $reserved_layer \
    [expr {$x - $reserved_half}] [$die yMin] [expr {$x + $reserved_half}] [$die yMax]
  incr reserved_count
}
puts "== $reserved_count of [llength $reserved_x] M7 tracks reserved"
