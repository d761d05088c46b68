# Tile placement

source flow/lib/init.tcl

load_stage floorplan

puts "== global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

puts "== port buffers and electrical repair"
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIELO*/L] 0]
repair_tie_fanout -separation 1 [lindex [get_lib_pins TIEHI*/H] 0]
connect_supplies

puts "== detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place

write_db [stage_file place.odb]
write_def [stage_file place.def]
write_verilog [stage_file place.v]
