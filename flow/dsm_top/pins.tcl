# Macro top pins

set die [$block getDieArea]

# Put each drive pin straight across the margin from the tile pin that drives it
set drive_pins 0
dict for {channel inst} $tiles {
  set y [expr {$channel < $columns ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set boxes {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq $::env(PIN_LAYER)} {
            lappend boxes [placed_box $inst $box]
          }
        }
      }
      if {[llength $boxes] != 1} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has [llength $boxes] shapes on $::env(PIN_LAYER)"
      }
      lassign [lindex $boxes 0] x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER) -location [list $x $y] \
        -force_to_die_boundary
      incr drive_pins
    }
  }
}
puts "== drive pins $drive_pins"

# Place a group on the west edge, from y on by step (negative runs south)
proc place_west {ports y step} {
  foreach port $ports {
    place_pin -pin_name $port -layer $::env(WEST_PIN_LAYER) -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  return [expr {$y + $step}]
}

# Group the west pins by function, the clocks at the middle channel
# Each row's scan chains go to its own side of the middle. The top's ring chain goes with the ring.
set scan_north {}
set scan_south {}
for {set chain 0} {$chain < [llength [bus_ports scan_in]]} {incr chain} {
  if {$chain < 5 || $chain == 12} {
    lappend scan_north "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set north [list \
  {ring_clk} {ring_rst_n} \
  [concat ring_in_valid [bus_ports ring_in_data]] \
  [concat ring_out_valid [bus_ports ring_out_data]] \
  [concat scan_en $scan_north]]
set south [list \
  {clk} {rst_n} \
  [concat stream_valid stream_ready [bus_ports stream_data] frame_sync] \
  [lsort [lmap port [get_ports status_*] {get_full_name $port}]] \
  $scan_south]

# Spread them over each half of the edge with a free step between groups
set middle [expr {$margin_y + $tile_height + $channel_y / 2}]
set room [expr {$middle - double([$die yMin]) / $dbu - $::env(CORE_MARGIN)}]
set slots 0
foreach groups [list $north $south] {
  set count 0
  foreach group $groups {
    incr count [expr {[llength $group] + 1}]
  }
  set slots [expr {max($slots, $count)}]
}
set pin_pitch [expr {double([[$tech findLayer $::env(WEST_PIN_LAYER)] getPitch]) / $dbu}]
set step [expr {floor($room / $slots / $pin_pitch) * $pin_pitch}]
puts [format "== west pins every %.3f um" $step]
set y [expr {$middle + $step / 2}]
foreach group $north {
  set y [place_west $group $y $step]
}
set y [expr {$middle - $step / 2}]
foreach group $south {
  set y [place_west $group $y [expr {-$step}]]
}

# Check that every port has a pin
set left [unplaced_ports]
if {[llength $left] > 0} {
  error "ports without a pin place: $left"
}
