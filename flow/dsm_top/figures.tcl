# Top's own figures

# Split rows and cells at the west edge of the first tile's halo
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set x [[$inst getBBox] xMin]
    set strip_edge [expr {$strip_edge eq "" ? $x : min($strip_edge, $x)}]
  }
}
set strip_edge [expr {$strip_edge - round($::env(MACRO_HALO) * $dbu)}]

# Sum the row area of the west strip and of the channels
set row_area [dict create strip 0.0 channels 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set part [expr {[$box xMax] <= $strip_edge ? "strip" : "channels"}]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  dict set row_area $part [expr {[dict get $row_area $part] + $area}]
}

# Sum the cells in each, taps in the area but not in the count
set cell_area [dict create strip 0.0 channels 0.0]
set cells [dict create strip 0 channels 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set part [expr {[$box xMax] <= $strip_edge ? "strip" : "channels"}]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  dict set cell_area $part [expr {[dict get $cell_area $part] + $area}]
  if {[$master getType] ne "CORE_WELLTAP" && ![string match TAPCELL* [$master getName]]} {
    dict incr cells $part
  }
}

set strip_pct [expr {100.0 * [dict get $cell_area strip] / [dict get $row_area strip]}]
set channel_pct [expr {100.0 * [dict get $cell_area channels] / [dict get $row_area channels]}]
set figures [list \
  top_cells [expr {[dict get $cells strip] + [dict get $cells channels]}] \
  strip_cells [dict get $cells strip] \
  channel_cells [dict get $cells channels] \
  strip_utilization_pct [format %.1f $strip_pct] \
  channel_utilization_pct [format %.1f $channel_pct] \
  hold_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -min])}]]]
set channel [open [file join $::env(REPORTS_DIR) place.figures.txt] a]
foreach {name value} $figures {
  puts $channel "$name $value"
  puts "== place $name $value"
}
close $channel
