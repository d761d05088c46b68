# Floorplan procedures

# Area of the standard cells in the netlist, in square microns
proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Core width and height for a utilization in percent and a width-to-height ratio.
# The height is the nearest whole number of row pairs, so the level may also be placed mirrored.
proc core_size {utilization ratio} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site_width [expr {double([$site getWidth]) / $dbu}]
  set pair_height [expr {2.0 * [$site getHeight] / $dbu}]

  set core_area [expr {[cell_area] * 100.0 / $utilization}]
  set height [expr {round(sqrt($core_area / $ratio) / $pair_height) * $pair_height}]
  set width [expr {round($height * $ratio / $site_width) * $site_width}]
  return [list $width $height]
}

# Ports of a bus, lowest bit first
proc bus_ports {name} {
  set ports {}
  foreach port [get_ports -quiet $name\[*\]] {
    regexp {\[(\d+)\]$} [get_full_name $port] -> bit
    lappend ports [list $bit [get_full_name $port]]
  }
  set names {}
  foreach entry [lsort -integer -index 0 $ports] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Horizontal spans of the supply straps on a vertical layer
proc strap_spans {layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
      }
    }
  }
  return [lsort -unique $spans]
}

# Place pins in a row along the north or south edge, from x on by step (negative runs west).
# A pin within four tracks of a strap moves on by single tracks. Returns the x after the last pin.
proc place_pin_row {ports edge x step spans} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
  set layer [[$block getTech] findLayer $::env(PIN_LAYER)]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set clearance [expr {4.0 * $pitch}]
  set nudge [expr {$step < 0 ? -$pitch : $pitch}]
  foreach port $ports {
    while {[over_span $x $clearance $spans]} {
      set x [expr {$x + $nudge}]
    }
    if {$x < double([$die xMin]) / $dbu || $x > double([$die xMax]) / $dbu} {
      error "pin row runs off the $edge edge at $port"
    }
    place_pin -pin_name $port -layer $::env(PIN_LAYER) -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

proc over_span {x clearance spans} {
  foreach span $spans {
    if {$x > [lindex $span 0] - $clearance && $x < [lindex $span 1] + $clearance} {
      return 1
    }
  }
  return 0
}

# Ports that have no placed pin yet
proc unplaced_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
