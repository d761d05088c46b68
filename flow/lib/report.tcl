# Stage reports

# Write timing and area reports of a stage, and print its figures
proc report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  file mkdir $reports

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/$stage.timing.rpt
  report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/$stage.endpoints.rpt
  tee -quiet -file $reports/$stage.cells.rpt {report_cell_usage}

  set figures [stage_figures]
  set channel [open $reports/$stage.figures.txt w]
  foreach {name value} $figures {
    puts $channel "$name $value"
    puts "== $stage $name $value"
  }
  close $channel
}

# Cell counts, area, utilization and setup slack at the loaded corner
proc stage_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set taps 0
  set flops 0
  set fast 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      incr taps
      set area [expr {$area + $inst_area}]
      continue
    }
    incr cells
    set area [expr {$area + $inst_area}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match *_SL $name]} {
      incr fast
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list \
    cells $cells \
    flops $flops \
    taps $taps \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $fast / $cells : 0}]] \
    die_um [format "%.3fx%.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
    core_um [format "%.3fx%.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    cell_area_um2 [format %.1f $area] \
    utilization_pct [format %.1f [expr {100.0 * $area / $core_area}]] \
    setup_wns_ps [format %.1f [expr {min(0.0, [sta::worst_slack -max])}]] \
    setup_tns_ps [format %.1f [sta::total_negative_slack -max]] \
    worst_setup_slack_ps [format %.1f [sta::worst_slack -max]]]
}
