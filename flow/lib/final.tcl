# Final views

source flow/lib/init.tcl
source flow/lib/corners.tcl

set ::clock_tree_built 1
load_corners route
set reports $::env(REPORTS_DIR)

puts "== checks"
check_placement -verbose
puts "== antenna violations [check_antennas -report_file $reports/final.antenna.rpt]"

# Write the layout ahead of extraction, which drops the router's patches
write_db [stage_file final.odb]
write_def [stage_file final.def]
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} [stage_file final.v]

puts "== extraction"
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set spef [stage_file final.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners final
