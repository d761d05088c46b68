# Routed port paths for the view comparison

set corner $::env(ARCS_CORNER)
set mode $::env(ARCS_MODE)
set slew $::env(ARCS_SLEW)
set work $::env(ARCS_WORK)
set report_file $::env(ARCS_REPORT)
file mkdir $work
file delete $report_file
puts "== routed port paths, corner $corner, mode $mode, input slew $slew ps"

# Read the cells of the corner
foreach lib $::env(ARCS_LIB_FILES) {
  read_liberty $lib
}

# Read both levels and link the top with every tile in it
read_verilog $::env(ARCS_TILE_NETLIST)
read_verilog $::env(ARCS_TOP_NETLIST)
link_design dsm_top
set tile_names [lsort -dictionary [lmap tile [get_cells * -filter "ref_name == dsm_tile"] { get_full_name $tile }]]
if {[llength $tile_names] == 0} {
  error "no dsm_tile instance in $::env(ARCS_TOP_NETLIST)"
}
puts "== [llength $tile_names] tiles"

# Read the top's parasitics and one copy of the tile's for each instance
read_spef $::env(ARCS_TOP_SPEF)
foreach name $tile_names {
  read_spef -path $name $::env(ARCS_TILE_SPEF)
}

# Copy the constraints with a fixed input slew in place of the driving cells
# The views were written without driving cells, so their tables are read at a stated slew, and the
# routed ports must see the same slew.
set constraint_dir [file dirname $::env(ARCS_SDC)]
set replaced 0
foreach file [glob -directory $constraint_dir dsm_top.*.sdc] {
  set input [open $file]
  set output [open [file join $work [file tail $file]] w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s.*\s(\[[^\]]+\])\s*$} $line -> objects]} {
      set line "set_input_transition $slew $objects"
      incr replaced
    } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
      error "unparsed driving cell line in $file: $line"
    }
    puts $output $line
  }
  close $input
  close $output
}
if {$replaced == 0} {
  error "no driving cell line in the constraints of $constraint_dir"
}
puts "== $replaced driving cell lines replaced by an input slew of $slew ps"

# Read the mode's constraints with the clock trees built
# In mode shift, leave scan_en free as the shift views do. Held at 1, it holds the clock gates' test
# enables, which then pass no clock edge in the timer, and the scan paths into gated flops go untimed.
set ::clock_tree_built 1
if {$mode eq "shift"} {
  set ::scan_en_free 1
}
read_sdc [file join $work [file tail $::env(ARCS_SDC)]]

# Open the report
set report [open $report_file w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "slew $slew"
puts $report "tiles [llength $tile_names]"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $report "reference $clock $pin"
}

# Name the part of the block that holds a pin
proc owner {name} {
  set slash [string first / $name]
  if {$slash >= 0 && [string range $name 0 [expr {$slash - 1}]] in $::tile_names} {
    return tile
  }
  return top
}

# Read the early and late arrival of a clock's rising edge at a pin
# The timer runs the body of with_output_to_variable at global level, so the pin goes there too.
proc clock_arrival {clock pin} {
  set ::arrival_pin $pin
  with_output_to_variable text { report_arrival -digits 3 $::arrival_pin }
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# Find the clock edge that launches an output path and its time
# A scan chain ends in a lockup latch, which opens on the falling edge. The timer names the launching
# clock edge only in the tag of the path's start, as the clock's name followed by ^ or v.
proc launch_edge {end} {
  set tag [[[$end path] start_path] tag]
  if {![regexp {\s(\S+)\s([\^v])\sclk_src\s} $tag -> clock sense]} {
    error "no launching clock edge in the path tag: $tag"
  }
  set edge [expr {$sense eq "^" ? "rise" : "fall"}]
  set waveform [[get_clocks $clock] waveform]
  if {[llength $waveform] != 2} {
    error "clock $clock has the waveform $waveform, not one rise and one fall"
  }
  return [list $edge [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]]
}

# Collect the reference pins of the hand-off constraints
# They are the pins that the macro's own sign-off took, from the top's registers alone, while this flat
# run takes its own from every register of the block. The arrivals at both are written.
set handoff_references {}
set channel [open $::env(ARCS_HANDOFF_SDC)]
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] \S+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]] {
  dict set handoff_references $pin $clock
}
close $channel
if {[dict size $handoff_references] == 0} {
  error "no reference pin in $::env(ARCS_HANDOFF_SDC)"
}

# Write the port paths, the reference arrivals and the clock spread of one derate setting
proc write_state {state} {
  global report
  foreach name $::env(ARCS_PORTS) {
    set port [get_ports $name]
    if {[llength $port] != 1} {
      error "no port $name"
    }
    set direction [get_property $port direction]
    foreach delay {max min} {
      if {$direction eq "output"} {
        set ends [find_timing_paths -to $port -path_delay $delay]
      } else {
        set ends [find_timing_paths -from $port -path_delay $delay]
      }
      if {[llength $ends] == 0} {
        error "no $delay path at $name"
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      if {$direction eq "output"} {
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set start [get_full_name [get_property $end startpoint]]
        lassign [launch_edge $end] edge launch
        puts $report [format "output %s %s %s %.3f %.3f %s %s %.3f" $state $name $delay $arrival $slack $start $edge \
          $launch]
        continue
      }

      # Split an input path into the data path, the check and the capture clock
      set points [get_property $end points]
      set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set margin [sta::time_sta_ui [$end margin]]
      set capture [sta::time_sta_ui [[$end target_clk_path] arrival]]
      set finish [get_full_name [get_property $end endpoint]]
      puts $report [format "input %s %s %s %.3f %.3f %.3f %.3f %s" $state $name $delay $data $margin $capture \
        $slack $finish]
    }
  }

  # Write the arrivals at the reference pins of both runs
  set pins [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    dict set pins $pin $clock
  }
  set pins [dict merge $pins $::handoff_references]
  dict for {pin clock} $pins {
    lassign [clock_arrival $clock [get_pins $pin]] early late
    puts $report "arrival $state $clock $pin $early $late"
  }

  # Write the spread of clock arrivals over the block's registers, the top's own registers and the latches
  foreach clock {clk ring_clk} {
    set stats [dict create all {} top {} latches {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      lassign [clock_arrival $clock $pin] early late
      dict lappend stats all [list $early $late]
      if {[owner [get_full_name $pin]] eq "top"} {
        dict lappend stats top [list $early $late]
      }
    }
    foreach pin [all_registers -clock $clock -level_sensitive -clock_pins] {
      dict lappend stats latches [clock_arrival $clock $pin]
    }
    dict for {scope values} $stats {
      if {[llength $values] == 0} {
        if {$scope eq "latches"} {
          continue
        }
        error "no $clock register in scope $scope"
      }
      set earliest [tcl::mathfunc::min {*}[lmap value $values { lindex $value 0 }]]
      set latest [tcl::mathfunc::max {*}[lmap value $values { lindex $value 1 }]]
      set mid [expr {[tcl::mathop::+ {*}[lmap value $values { expr {([lindex $value 0] + [lindex $value 1]) / 2.0} }]] \
        / [llength $values]}]
      puts $report [format "latency %s %s %s %d %.3f %.3f %.3f" $state $clock $scope [llength $values] $earliest \
        $latest $mid]
    }
  }
  flush $report
}

# Write the paths as the constraints derate them, then without derates
write_state derated
puts "== derated paths written"
unset_timing_derate
write_state nominal
puts "== nominal paths written"
puts $report "end"
close $report
puts "== wrote $report_file"
