# Slow and fast corner procedures

# Open an earlier stage's database with the slow and the fast corner
proc load_corners {stage} {
  puts "== loading $stage at the slow and fast corners"
  read_db [file join $::env(BUILD_DIR) $stage.odb]
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_constraints
  set_layer_range
}

# Read the constraints again once the tree stands, so that clocks are propagated and the
# port delays count from the built tree
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
}

# Write slack, skew and latency at each corner, and print the figures
proc report_corners {stage} {
  set reports $::env(REPORTS_DIR)
  file mkdir $reports
  set channel [open $reports/$stage.corners.txt w]
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap} \
      -digits 1 > $reports/$stage.$corner.hold.rpt
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap} \
      -digits 1 > $reports/$stage.$corner.setup.rpt
    tee -quiet -file $reports/$stage.$corner.skew.rpt [list report_clock_skew -corner $corner -digits 1]
    tee -quiet -file $reports/$stage.$corner.latency.rpt [list report_clock_latency -corner $corner -digits 1]
    set figures [list \
      setup_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -corner $corner -max])}]] \
      setup_tns_ps [format %.1f [sta::total_negative_slack -corner $corner -max]] \
      hold_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -corner $corner -min])}]] \
      hold_tns_ps [format %.1f [sta::total_negative_slack -corner $corner -min]] \
      worst_setup_slack_ps [format %.1f [sta::worst_slack -corner $corner -max]] \
      worst_hold_slack_ps [format %.1f [sta::worst_slack -corner $corner -min]]]
    foreach {name value} $figures {
      puts $channel "$corner $name $value"
      puts "== $stage $corner $name $value"
    }
  }
  close $channel
}
