# Macro top placement

source flow/lib/init.tcl

load_stage floorplan

puts "== register places"
source flow/dsm_top/registers.tcl

puts "== global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Remove the regions once the registers stand in them
# The legalizer takes a region for a fence and would push the other cells of the west strip out.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

puts "== port buffers and electrical repair"
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIELO*/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIEHI*/H] 0]
connect_supplies

puts "== timing repair"
estimate_parasitics -placement
repair_timing -setup

puts "== detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage place
source flow/dsm_top/figures.tcl

write_db [stage_file place.odb]
write_def [stage_file place.def]
write_verilog [stage_file place.v]
