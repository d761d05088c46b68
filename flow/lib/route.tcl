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
proc read_markers {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set nets {}
  set instances {}
  foreach line $lines {
    foreach {- kind name} [regexp -all -inline {(net|inst):(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {$kind eq "net"} {
        lappend nets $name
      } else {
        lappend instances $name
      }
    }
  }
  list [llength [lsearch -all -regexp $lines {^\s*violation type:}]] [lsort -unique $nets] [lsort -unique $instances]
}
lassign [read_markers $markers_file] markers nets instances
puts "== router markers $markers"

# Mend the markers as an ECO on the routed design
# The router can end with a few markers that its rounds do not clear, such as a wire end beside a
# neighbouring cell's pin. Each cell named at a marker is moved aside by a site's padding, and the
# marker nets and every net of those cells lose their wires and are routed again among the others. A
# marker left after three rounds stops the stage.
set block [ord::get_db_block]
set round 0
while {$markers > 0 && $round < 3} {
  incr round
  puts "== ECO round $round: nets [join $nets {, }]; cells [join $instances {, }]"
  global_route -start_incremental
  set moved {}
  foreach name $instances {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
      continue
    }
    lappend moved $instance
    foreach pin [$instance getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  if {[llength $moved] > 0} {
    set_placement_padding -instances $moved -left $round -right $round
    detailed_placement
    set_placement_padding -instances $moved -left 0 -right 0
  }
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/route.congestion.rpt
  detailed_route -output_drc $markers_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  lassign [read_markers $markers_file] markers nets instances
  puts "== router markers $markers"
}
if {$markers > 0} {
  error "$markers router markers left after $round ECO rounds, see $markers_file"
}
puts "== antenna violations [check_antennas -report_file $reports/route.antenna.rpt]"

report_stage route

puts "== fill"
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose

write_db [stage_file route.odb]
write_def [stage_file route.def]
