# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set spans [strap_spans $::env(PIN_LAYER)]
set step 0.288
set gap 0.576

# Spread the drive lanes over the outer edge, lane 0 at the west
set drive [bus_ports drive_data]
set core [$block getCoreArea]
set drive_step [expr {floor([$core dx] / $dbu / [llength $drive] / 0.048) * 0.048}]
set x [expr {$centre - $drive_step * ([llength $drive] - 1) / 2.0}]
place_pin_row $drive north $x $drive_step $spans

# Put both clocks at the centre of the inner edge
place_pin_row {clk} south [expr {$centre - $step / 2}] [expr {-$step}] $spans
place_pin_row {ring_clk} south [expr {$centre + $step / 2}] $step $spans

# Run west from the centre: enables and strobes, then the broadcast sample
set x [expr {$centre - $step / 2 - $gap}]
set x [place_pin_row {tile_run tile_rst bcast_strobe bcast_commit} south $x [expr {-$step}] $spans]
set x [place_pin_row [bus_ports bcast_i] south [expr {$x - $gap}] [expr {-$step}] $spans]
set x [place_pin_row [bus_ports bcast_q] south [expr {$x - $gap}] [expr {-$step}] $spans]

# Run east from the centre: overload, ring and scan
set x [expr {$centre + $step / 2 + $gap}]
set x [place_pin_row {overload} south $x $step $spans]
set ring_in [concat tile_ring_rst ring_in_valid [bus_ports ring_in_data]]
set x [place_pin_row $ring_in south [expr {$x + $gap}] $step $spans]
set ring_out [concat ring_out_valid [bus_ports ring_out_data]]
set x [place_pin_row $ring_out south [expr {$x + $gap}] $step $spans]
set scan [concat scan_en [bus_ports scan_in] [bus_ports scan_out]]
set x [place_pin_row $scan south [expr {$x + $gap}] $step $spans]

# Every port needs a place above
set left [unplaced_ports]
if {[llength $left] > 0} {
  error "ports without a pin place: $left"
}
