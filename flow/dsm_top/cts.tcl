# Macro top clock trees

source flow/lib/init.tcl
source flow/lib/corners.tcl

load_corners stitch
set reports $::env(REPORTS_DIR)

# Arrival at the registers of the top and, through each tile's view, at the tile's registers
proc report_block_arrivals {stage} {
  set reports $::env(REPORTS_DIR)
  foreach corner {slow fast} {
    set file $reports/$stage.$corner.block_latency.rpt
    tee -quiet -file $file [list report_clock_latency -corner $corner -include_internal_latency -digits 1]
    tee -quiet -append -file $file [list report_clock_skew -corner $corner -include_internal_latency -digits 1]
    puts "== $stage $corner arrivals with the tiles' trees in $file"
  }
}

# Build both trees
# The tree builder takes each tile's clock pin as a sink with the insertion delay of the tile's view,
# so the tile pins are reached that much earlier than the top's own registers. Skew is bounded at
# 30 ps, the spread that sign-off allows at the registers on port paths.
puts "== clock trees"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 30

# Check that each clock port drives tree buffers alone
foreach port {clk ring_clk} {
  set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
  set masters [lsort -unique [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]]
  if {[llength $loads] == 0 || [llength [lsearch -all -not -glob $masters BUFx*]] > 0} {
    error "no tree was built on $port: it drives $masters"
  }
  puts "== $port drives [llength $loads] tree buffers"
}

read_constraints_after_tree
estimate_parasitics -placement
report_corners tree
report_block_arrivals tree

# Repair both corners
puts "== timing repair"
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 20

puts "== detailed placement"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_corners cts
report_block_arrivals cts

write_db [stage_file cts.odb]
write_def [stage_file cts.def]
