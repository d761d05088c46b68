# Routing

source flow/lib/init.tcl
source flow/lib/corners.tcl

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

puts "== detailed route"
set markers_file $reports/route.drc.rpt
detailed_route -output_drc $markers_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the markers of the router's checker
set channel [open $markers_file]
set markers [llength [lsearch -all -regexp [split [read $channel] "\n"] {^\s*violation type:}]]
close $channel
puts "== router markers $markers"
puts "== antenna violations [check_antennas -report_file $reports/route.antenna.rpt]"

report_stage route

puts "== fill"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

write_db [stage_file route.odb]
write_def [stage_file route.def]
