# Hand-off view timing

foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_sdc $::env(TIMING_SDC)

# Write the worst slack of every port, or none where no check reaches it
set report [open $::env(TIMING_REPORT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} {
    puts $report "clock $name"
    continue
  }
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set worst none
    foreach end [find_timing_paths $from $port -path_delay $delay] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "none"} {
      set worst [format %.1f $worst]
    }
    puts $report "port $name $direction $delay $worst"
  }
}

# Add the clock periods against the view's minimum period
with_output_to_variable periods { report_check_types -min_period -verbose }
foreach line [split $periods "\n"] {
  if {[regexp {^Pin: (\S+)} $line -> pin]} {
    set period_pin $pin
  } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack] && [info exists period_pin]} {
    puts $report "period $period_pin $slack"
  }
}
puts $report "end"
close $report
puts "== wrote $::env(TIMING_REPORT)"
