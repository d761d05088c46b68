# Macro top routing

source flow/lib/init.tcl
source flow/lib/route.tcl

set ::clock_tree_built 1
load_corners cts
set reports $::env(REPORTS_DIR)

puts "== global route"
global_route -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route

puts "== timing repair on global routes"
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners repaired

puts "== antennas on global routes"
puts "== antenna violations [check_antennas -report_file $reports/route.antenna.rpt]"

# Draw the north drive outputs straight across the margin on M5
# Six tiles of the north row stand a fraction of an M5 track off the grid, and the router finds no
# access to their drive pins. Each of these nets is drawn as one wire straight over its tile pin, off
# the grid, and its die pin is moved onto the wire.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set drawn 0
foreach bterm [$block getBTerms] {
  if {![string match drive_data* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tile [$iterm getInst]
      set tile_pin [$iterm getBBox]
    }
  }
  set x [expr {([$tile_pin xMin] + [$tile_pin xMax]) / 2}]
  if {[$tile getOrient] ne "R0" || ($x - $m5_origin) % $m5_pitch == 0} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set port [$bpin getBBox]
  set half [expr {[$tile_pin dx] / 2}]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin $m5 [expr {$x - $half}] [$port yMin] [expr {$x + $half}] [$port yMax]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $m5 ROUTED
  $encoder addPoint $x [expr {([$tile_pin yMin] + [$tile_pin yMax]) / 2}]
  $encoder addPoint $x [expr {([$port yMin] + [$port yMax]) / 2}]
  $encoder end
  incr drawn
}
puts "== $drawn north drive outputs drawn off the M5 grid"

puts "== detailed route"
set markers_file $reports/route.drc.rpt
detailed_route -output_drc $markers_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "== router markers [count_markers $markers_file]"

puts "== antenna violations [check_antennas -report_file $reports/route.antenna.rpt]"

report_stage route

puts "== fill"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

write_db [stage_file route.odb]
write_def [stage_file route.def]
