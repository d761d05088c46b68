# Tile floorplan

source flow/lib/init.tcl

puts "== reading the netlist"
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Swap every flop for its scan twin
puts "== scan flops [swap_scan_flops $::env(SCAN_ENABLE_PORT)]"
set plain [plain_flops]
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}

# Size the core
# A frozen outline comes from the settings. Without one, a square core is sized from the netlist for the
# target utilization, counting the scan flops, which are a tenth larger than the flops of synthesis.
set cell_area [cell_area]
if {$::env(CORE_WIDTH) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
  puts [format "== frozen core %.3f x %.3f um, %.1f um2 of cells with scan" $core_width $core_height $cell_area]
} else {
  set util $::env(CORE_UTILIZATION)
  lassign [core_size $util 1.0] core_width core_height
  puts [format "== core %.3f x %.3f um for %.1f um2 of cells with scan at %s%%" $core_width $core_height $cell_area $util]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_layer_range

puts "== taps"
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

puts "== power grid"
source flow/dsm_tile/pdn.tcl

puts "== pins"
source flow/dsm_tile/pins.tcl

report_stage floorplan
write_db [stage_file floorplan.odb]
