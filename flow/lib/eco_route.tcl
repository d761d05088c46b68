# ECO round on a routed database

source flow/lib/init.tcl
source flow/lib/corners.tcl
source flow/lib/stitch.tcl
source flow/lib/eco.tcl

set ::clock_tree_built 1
set reports $::env(REPORTS_DIR)
file mkdir $reports
set start $::env(ECO_START)

# Open the routed database of the release with its extracted parasitics
puts "== loading [file join $start final.odb]"
read_db [file join $start final.odb]
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_constraints
set_layer_range
foreach corner {slow fast} {
  read_spef -corner $corner [file join $start final.spef]
}
report_corners eco_start

# Free the filler sites and open the routing for edits
remove_fillers
global_route -start_incremental

# Apply the functional patch
set ::eco_cells {}
set ::eco_clocks {}
set ::eco_scan_flops {}
set ::eco_chain_report {}
set ::eco_removed {}
set ::eco_touched [dict create]
set ::eco_reconnected 0
source $::env(ECO_PATCH)
puts "== patch: [llength $::eco_cells] cells added, $::eco_reconnected inputs moved, [llength $::eco_removed] cells removed"

# Place the new cells, then clock and chain the new flops
eco_place
eco_connect_clocks
eco_stitch
connect_supplies

# Route the changed nets again
puts "== nets to route again: [eco_unroute]"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners eco_placed

# Mend hold on the changed nets alone, and legalize what the repair adds
set before [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
global_route -start_incremental
puts "== nets left alone by the hold repair: [eco_fence_unchanged 1]"
repair_timing -hold -hold_margin 20
eco_fence_unchanged 0
set names [dict create]
foreach name $before {
  dict set names $name 1
}
set repairs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $names [$inst getName]]} {
    lappend ::eco_cells $inst
    incr repairs
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set ::eco_touched [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "== hold repair added $repairs cells"
eco_legalize
eco_unroute
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners eco_repaired

# Route in detail
set markers_file $reports/eco.drc.rpt
detailed_route -output_drc $markers_file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set channel [open $markers_file]
set markers [llength [lsearch -all -regexp [split [read $channel] "\n"] {^\s*violation type:}]]
close $channel
puts "== router markers $markers"
puts "== antenna violations [check_antennas -report_file $reports/eco.antenna.rpt]"

# Record the patch
set channel [open $reports/eco.cells.rpt w]
puts $channel "added [llength $::eco_cells]"
foreach inst $::eco_cells {
  puts $channel "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $channel "removed [llength $::eco_removed]"
foreach name $::eco_removed {
  puts $channel "  $name"
}
puts $channel "chains"
foreach entry $::eco_chain_report {
  puts $channel "  $entry"
}
close $channel
eco_write_chains [file join $start reports stitch.chains.rpt] $reports/stitch.chains.rpt
report_stage eco

# Fill and write the routed database
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
connect_supplies
check_placement -verbose
write_db [stage_file route.odb]
write_def [stage_file route.def]
