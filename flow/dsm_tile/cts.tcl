# Tile clock tree

source flow/lib/init.tcl
source flow/lib/corners.tcl

load_corners stitch

# Build both trees, the root gate and the local gates inside the clk tree
puts "== clock trees"
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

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

# Repair both corners
# Hold is repaired 20 ps past zero, because extraction took about 8 ps off the fast corner's
# hold slack from the global routes on the first run.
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

write_db [stage_file cts.odb]
write_def [stage_file cts.def]
