# Trial timing report

source flow/lib/init.tcl

set level $::env(LEVEL)
set stage $::env(TRIAL_STAGE)
set out [file join $::env(REPORTS_DIR) trial]
file mkdir $out

# Load the stage at SS in mode func
# The constraints are read as written, so scan_en is held at 0 as in sign-off's func mode. The clocks
# stay ideal and the wires are estimated from the placement.
puts "== loading $stage.odb"
read_db [stage_file $stage.odb]
read_slow_corner
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set period [get_property [get_clocks clk] period]
puts "== mode func, clk period [format %.0f $period] ps"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers [all_registers -cells]
set register_names [lmap cell $registers {get_full_name $cell}]
set grouped [dict create]

# Registers whose names match any of the patterns
proc registers_named {args} {
  global registers register_names grouped
  set found {}
  foreach cell $registers name $register_names {
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $cell
        dict set grouped $name 1
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $args"
  }
  return $found
}

# Worst slack of each endpoint that the paths reach
proc endpoint_slacks {options} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$options] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

# One row of the group table: worst slack, TNS, failing and timed endpoints, and the period that the
# worst path of the group would meet on its clock
set group_lines {}
proc group_row {clock name args} {
  global group_lines
  set period [get_property [get_clocks $clock] period]
  set slacks [endpoint_slacks $args]
  if {[dict size $slacks] == 0} {
    error "group $name has no timed endpoint"
  }
  set worst [tcl::mathfunc::min {*}[dict values $slacks]]
  set total 0.0
  set failing 0
  foreach slack [dict values $slacks] {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set line [format "%-30s %-8s %9.1f %10.1f %8d %9d %9.1f" $name $clock $worst $total $failing [dict size $slacks] \
    [expr {$period - $worst}]]
  lappend group_lines $line
  puts "== group $line"
}

# Paths of report_checks, one dictionary a path with its points
# Each point is a list of pin, instance, arrival in ps and location in um.
proc json_paths {args} {
  global out
  set file [file join $out paths.json]
  report_checks -path_delay max -format json {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set paths {}
  set starts [lmap match [regexp -all -indices -inline {\n\{\n  "type"} $text] {lindex $match 0}]
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set check [string range $text [lindex $starts $index] [lindex $starts [expr {$index + 1}]]]
    if {![regexp {"startpoint": "([^"]*)"} $check -> start]
        || ![regexp {"endpoint": "([^"]*)"} $check -> end]
        || ![regexp {"required_time": ([-0-9.e+]+)} $check -> required]
        || ![regexp {"slack": ([-0-9.e+]+)} $check -> slack]
        || ![regexp {"source_path": \[(.*?)\n  \]} $check -> source]} {
      error "a path of report_checks is not understood: [string range $check 0 200]"
    }
    set points {}
    foreach entry [regexp -all -inline {\{[^{}]*\}} $source] {
      if {![regexp {"pin": "([^"]*)"} $entry -> pin]
          || ![regexp {"instance": "([^"]*)"} $entry -> inst]
          || ![regexp {"arrival": ([-0-9.e+]+)} $entry -> arrival]
          || ![regexp {"x": ([-0-9.e+]+)} $entry -> x]
          || ![regexp {"y": ([-0-9.e+]+)} $entry -> y]} {
        error "a point of report_checks is not understood: $entry"
      }
      lappend points [list $pin $inst [expr {$arrival * 1e12}] [expr {$x * 1e6}] [expr {$y * 1e6}]]
    }
    lappend paths [dict create start $start end $end required [expr {$required * 1e12}] \
      slack [expr {$slack * 1e12}] points $points]
  }
  return $paths
}

# Path of least slack, of one path group or more
proc worst_of {paths what} {
  if {[llength $paths] == 0} {
    error "no func path $what"
  }
  return [lindex [lsort -real -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}
  }}} $paths] 0]
}

# Launch, logic depth, cell and wire delay of a path
# A step between two pins of one instance is a cell arc, and a step between instances is a wire.
proc path_stages {path} {
  set points [dict get $path points]
  set launch [lindex $points 0 2]
  set cell 0.0
  set wire 0.0
  set depth 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] - previous_inst previous_arrival
    lassign [lindex $points $index] - inst arrival
    set step [expr {$arrival - $previous_arrival}]
    if {$inst ne "" && $inst eq $previous_inst} {
      set cell [expr {$cell + $step}]
      incr depth
    } else {
      set wire [expr {$wire + $step}]
    }
  }
  return [list $launch $depth $cell $wire]
}

# Arrival at the point of a path whose pin name ends in a suffix
proc arrival_at {path suffix} {
  foreach point [dict get $path points] {
    if {[string range [lindex $point 0] end-[expr {[string length $suffix] - 1}] end] eq $suffix} {
      return [lindex $point 2]
    }
  }
  error "no point $suffix on the path from [dict get $path start] to [dict get $path end]"
}

# Centre of a box in um
proc box_centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_centre {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  return [box_centre [[lindex [$port getBPins] 0] getBBox]]
}

# Centre of an instance, or of an instance's pin when the name has one
proc object_centre {name} {
  global block
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "no pin $name"
    }
    return [box_centre [[$inst findITerm $pin] getBBox]]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return [box_centre [$inst getBBox]]
}

proc distance_um {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Time the groups of the level
puts "== groups"
set core_crossings [list -from [get_clocks ring_clk] -to [get_clocks clk]]
if {$level eq "dsm_tile"} {
  group_row clk "weight multiply" -from $registers -to [registers_named u_weight.*]
  group_row clk "HB2" -from $registers -to [registers_named u_hb2_*]
  group_row clk "HB3" -from $registers -to [registers_named u_hb3_*]
  group_row clk "HB4" -from $registers -to [registers_named u_hb4.*]
  group_row clk "modulator loop" -from $registers -to [registers_named u_modulator.u_even_pair.* u_modulator.u_odd_pair.*]
  group_row clk "modulator input" -from $registers -to [registers_named u_modulator.scaled*]
  group_row ring_clk "ring" -from $registers -to [registers_named u_ring.*]
  group_row clk "crossing ring_clk to clk" {*}$core_crossings
  group_row clk "clock gate enables" -to [get_pins */ENA]
  set ports {
    "bcast in" clk -from {bcast_*}
    "tile_run in" clk -from {tile_run}
    "tile_rst in" clk -from {tile_rst}
    "tile_ring_rst in" ring_clk -from {tile_ring_rst}
    "ring in" ring_clk -from {ring_in_*}
    "drive out" clk -to {drive_data*}
    "overload out" clk -to {overload}
    "ring out" ring_clk -to {ring_out_*}
  }
} else {
  group_row clk "stream ingress" -from $registers -to [registers_named u_ingress.*]
  group_row clk "HB1" -from $registers -to [registers_named u_hb1.*]
  group_row clk "broadcast tree" -from $registers -to [registers_named u_broadcast.* u_broadcast_ring.*]
  group_row clk "broadcast to tile pins" -from $registers -to [get_pins g_tile*/bcast_*]
  group_row clk "enable to tile gates" -from [registers_named u_broadcast.tile_run_q*] -to [get_pins g_tile*/tile_run]
  group_row clk "reset to tile pins" -from $registers -to [get_pins {g_tile*/tile_rst g_tile*/tile_ring_rst}]
  group_row clk "commit" -from $registers -to [registers_named u_commit.*]
  group_row clk "timebase" -from $registers -to [registers_named u_timebase.*]
  group_row clk "status" -from $registers -to [registers_named u_status.*]
  group_row ring_clk "ring head and tail" -from $registers -to [registers_named u_ring_head.* u_ring_tail.*]
  group_row clk "overload to the status" -through [get_pins g_tile*/overload] -to $registers
  group_row ring_clk "ring out to the tail" -through [get_pins g_tile*/ring_out_*] -to [registers_named u_ring_tail.*]
  group_row ring_clk "ring hops between tiles" -through [get_pins g_tile*/ring_out_*] -to [get_pins g_tile*/ring_in_*]
  group_row clk "scan hops between tiles" -through [get_pins {g_tile*/scan_out[0] g_tile*/scan_out[1] g_tile*/scan_out[2]
    g_tile*/scan_out[3]}] -to [get_pins g_tile*/scan_in*]
  group_row ring_clk "ring scan hops" -through [get_pins {g_tile*/scan_out[4]}] -to [get_pins g_tile*/scan_in*]
  group_row clk "crossing ring_clk to clk" {*}$core_crossings
  group_row clk "crossing clk to ring_clk" -from [get_clocks clk] -to [get_clocks ring_clk]
  group_row clk "clock gate enables" -to [get_pins */ENA]
  set ports {
    "stream in" clk -from {stream_valid stream_data*}
    "frame sync in" clk -from {frame_sync}
    "ready out" clk -to {stream_ready}
    "drive out" clk -to {drive_data*}
    "status out" clk -to {status_*}
    "ring in" ring_clk -from {ring_in_*}
    "ring out" ring_clk -to {ring_out_*}
    "reset bound" clk -from {rst_n ring_rst_n}
  }
}

# Collect the registers in no group, the hardened tiles and the lockup latches left out
set blocks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set blocks [string map {\\ {}} [$inst getName]] 1
  }
}
set others {}
foreach cell $registers name $register_names {
  if {![dict exists $grouped $name] && ![dict exists $blocks $name] && ![string match scan_lockup_* $name]} {
    lappend others $cell
  }
}
if {[llength $others] > 0} {
  group_row clk "other registers" -from $registers -to $others
}

# Time the port budgets
foreach {name clock direction patterns} $ports {
  group_row $clock $name $direction [get_ports $patterns]
}

set channel [open [file join $out groups.txt] w]
puts $channel [format "%-30s %-8s %9s %10s %8s %9s %9s" group clock worst_ps tns_ps failing endpoints meets_ps]
puts $channel [join $group_lines "\n"]
close $channel

# Read the chains
set chains {}
set channel [open [file join $::env(REPORTS_DIR) stitch.chains.rpt]]
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lassign $line index clock length polarity first last
  lappend chains [list $index $clock $first $last]
}
close $channel
if {[llength $chains] == 0} {
  error "no chains in stitch.chains.rpt"
}

# Read the tile's own scan paths, which the top's row chains continue
set tile_scan [dict create]
if {$level eq "dsm_top"} {
  set tile_file [file join build dsm_tile reports trial scan_ports.txt]
  if {![file exists $tile_file]} {
    error "no trial report of the tile at $tile_file"
  }
  set channel [open $tile_file]
  foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
    if {[llength $line] != 10} {
      error "a line of $tile_file is not understood: $line"
    }
    lassign $line chain direction slack arrival required inner distance
    dict set tile_scan $chain $direction [list $arrival $required $inner $distance]
  }
  close $channel
}

# Time the scan ports in mode func
# In the tile, inner is the delay from the pin to the first flop, or the arrival at the pin from the last
# flop. A row chain of the top is composed with the placed tile's own paths, both at ideal clocks.
puts "== scan ports"
set scan_lines {}
set flat_lines {}
foreach chain $chains {
  lassign $chain index clock first last
  set input scan_in\[$index\]
  set output $::env(SCAN_OUTPUT_PORT)\[$index\]

  # Time the scan input to the first flop
  set path [worst_of [json_paths -from [get_ports $input] -fields {input_pin}] "from $input"]
  set arrival [lindex [dict get $path points] end 2]
  set inner [expr {$arrival - [lindex [dict get $path points] 0 2]}]
  set distance [distance_um [port_centre $input] [object_centre $first]]
  lappend scan_lines [format "%-3d %-4s %9.1f %9.1f %9.1f %9.1f %8.1f %-9s %s %s" $index in [dict get $path slack] \
    $arrival [dict get $path required] $inner $distance $clock [string map {\\ {}} $first] [dict get $path end]]

  # Compose the scan input across the top with the first tile
  if {[regexp {/scan_in\[(\d+)\]$} $first -> tile_chain]} {
    lassign [dict get $tile_scan $tile_chain in] - tile_required tile_inner tile_distance
    set flat_arrival [expr {$arrival + $tile_inner}]
    lappend flat_lines [format "%-3d %-4s %9.1f %9.1f %9.1f %8.1f %8.1f" $index in \
      [expr {$tile_required - $flat_arrival}] $flat_arrival $tile_required $distance $tile_distance]
  }

  # Time the last flop to the scan output
  set path [worst_of [json_paths -to [get_ports $output] -fields {input_pin}] "to $output"]
  set arrival [lindex [dict get $path points] end 2]
  set distance [distance_um [object_centre $last] [port_centre $output]]
  lappend scan_lines [format "%-3d %-4s %9.1f %9.1f %9.1f %9.1f %8.1f %-9s %s %s" $index out [dict get $path slack] \
    $arrival [dict get $path required] $arrival $distance $clock [string map {\\ {}} $last] [dict get $path start]]

  # Compose the last tile of a row with the top's path to the scan output
  if {[regexp {/scan_out\[(\d+)\]$} $last -> tile_chain]} {
    lassign [dict get $tile_scan $tile_chain out] tile_arrival - - tile_distance
    set flat_arrival [expr {$tile_arrival + $arrival - [arrival_at $path "/scan_out\[$tile_chain\]"]}]
    lappend flat_lines [format "%-3d %-4s %9.1f %9.1f %9.1f %8.1f %8.1f" $index out \
      [expr {[dict get $path required] - $flat_arrival}] $flat_arrival [dict get $path required] $distance $tile_distance]
  }
}
set channel [open [file join $out scan_ports.txt] w]
puts $channel [format "%-3s %-4s %9s %9s %9s %9s %8s %-9s %s" chain dir slack_ps arrival_ps required_ps inner_ps \
  distance_um clock "flop path_end"]
puts $channel [join $scan_lines "\n"]
close $channel
foreach line $scan_lines {
  puts "== scan $line"
}
if {[llength $flat_lines] > 0} {
  set channel [open [file join $out scan_flat.txt] w]
  puts $channel [format "%-3s %-4s %9s %9s %9s %8s %8s" chain dir slack_ps arrival_ps required_ps top_um tile_um]
  puts $channel [join $flat_lines "\n"]
  close $channel
  foreach line $flat_lines {
    puts "== scan composed $line"
  }
}

# Report the ten worst paths with their stages
puts "== worst paths"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {input_pin slew cap fanout} -digits 1 \
  > [file join $out worst_paths.rpt]
set worst [lrange [lsort -real -index 1 [lmap path [json_paths -group_path_count 10 -sort_by_slack -fields {input_pin}] {
  list $path [dict get $path slack]
}]] 0 9]
set channel [open [file join $out worst_paths.txt] w]
puts $channel [format "%-2s %8s %8s %5s %8s %8s  %s" "" slack_ps launch_ps depth cells_ps wires_ps "start end"]
set rank 1
foreach item $worst {
  set path [lindex $item 0]
  lassign [path_stages $path] launch depth cell wire
  set line [format "%-2d %8.1f %8.1f %5d %8.1f %8.1f  %s %s" $rank [dict get $path slack] $launch $depth $cell $wire \
    [dict get $path start] [dict get $path end]]
  puts $channel $line
  puts "== path $line"
  incr rank
}
close $channel

# Count the cells, utilization and SLVT share of the level's own cells
set cells 0
set taps 0
set fast 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set die [$block getDieArea]
set figures [list \
  stage $stage \
  period_ps [format %.0f $period] \
  cells $cells \
  taps $taps \
  slvt_pct [format %.1f [expr {100.0 * $fast / $cells}]] \
  cell_area_um2 [format %.1f $cell_area] \
  row_area_um2 [format %.1f $row_area] \
  utilization_pct [format %.1f [expr {100.0 * $cell_area / $row_area}]] \
  die_um [format "%.3fx%.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] \
  worst_setup_slack_ps [format %.1f [sta::worst_slack -max]] \
  setup_tns_ps [format %.1f [sta::total_negative_slack -max]]]
set channel [open [file join $out figures.txt] w]
foreach {name value} $figures {
  puts $channel "$name $value"
  puts "== figure $name $value"
}
close $channel
file delete [file join $out paths.json]
