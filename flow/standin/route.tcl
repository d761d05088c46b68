# Chip-level stand-in routing

set started [clock seconds]
set out $::env(STANDIN_DIR)
read_db [file join $out standin_placed.odb]
lassign [split $::env(STANDIN_LAYERS) -] bottom top

# Route the chip's nets
puts "== global route"
set_routing_layers -signal $::env(STANDIN_LAYERS)

# Route globally without capacity limits, and leave the rules to detailed routing
# The global router counts capacity by gcells of 0.57 um, which straddle the macro's edges, and finds too
# few M7 tracks in some of them. It then moves a few crossing nets around the macro or onto a neighbour's
# reserved track. Detailed routing checks every rule on its own.
global_route -congestion_report_file [file join $out congestion.rpt] -verbose -infinite_cap

puts "== detailed route"
set markers_file [file join $out route.drc.rpt]
file delete -force $markers_file
detailed_route -output_drc $markers_file -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
  -droute_end_iter $::env(STANDIN_ROUTE_ITERATIONS)

# Count the router's markers
if {![file exists $markers_file]} {
  error "the router wrote no report $markers_file"
}
set markers 0
set channel [open $markers_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $channel
puts "== router markers $markers"

# Write the layout, its netlist and parasitics
write_db [file join $out standin.odb]
write_def [file join $out standin.def]
write_verilog [file join $out standin.v]

# Extract the parasitics where the extraction accepts the layout
# It refuses some layouts with shorts. The route's result stands written, so that the check can judge it,
# and timing then stops for want of parasitics.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
  puts "== no parasitics: $message"
} else {
  write_spef [file join $out standin.spef]
}
puts "== routed in [expr {[clock seconds] - $started}] s"
