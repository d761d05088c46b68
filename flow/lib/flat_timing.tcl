# Flat timing of the macro

set started [clock seconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "== flat timing, corner $corner, mode $mode"

# Read the cells of the corner
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}

# Read both levels and link the top with every tile in it
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dsm_top
set tiles [get_cells * -filter "ref_name == dsm_tile"]
set tile_names [lsort -dictionary [lmap tile $tiles { get_full_name $tile }]]
puts "== [llength $tiles] tiles"

# Read the top's parasitics and one copy of the tile's for each instance
# The parasitics go in before the constraints, because the port budgets count from the mean register
# arrival, which the constraints measure as they are read.
read_spef $::env(FLAT_TOP_SPEF)
set tile_reads 0
foreach name $tile_names {
  read_spef -path $name $::env(FLAT_TILE_SPEF)
  incr tile_reads
}
puts "== tile parasitics read $tile_reads times"

# Read the mode's constraints with the clock trees built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Open the summary
set summary [open [file join $reports summary.txt] w]
proc figure {args} {
  puts $::summary [join $args " "]
}
proc slack_text {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}
figure corner $corner
figure mode $mode
foreach {key variable} {tile_netlist FLAT_TILE_NETLIST top_netlist FLAT_TOP_NETLIST tile_spef FLAT_TILE_SPEF
  top_spef FLAT_TOP_SPEF sdc FLAT_SDC} {
  figure $key [file normalize $::env($variable)]
}
foreach lib $::env(FLAT_LIB_FILES) {
  figure library [file normalize $lib]
}
figure tiles [llength $tiles]
foreach name $tile_names {
  figure tile $name
}
figure tile_spef_reads $tile_reads

# Count the drivers left without parasitics
# Outputs that drive a net with no load (the spare carry output of an adder cell) have no wire and
# are listed too, so only drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial -1
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 0 || ([llength $net] > 0 && [llength [get_pins -of_objects $net]] > 1)} {
      incr unannotated
      puts "== no parasitics: $name"
    }
  }
}
figure unannotated_drivers $unannotated
figure partially_unannotated_drivers $partial

# Write the worst paths in full
set path_fields {-format full_clock_expanded -fields {slew cap input_pin} -digits 1}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$path_fields \
  > [file join $reports setup.rpt]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack {*}$path_fields \
  > [file join $reports hold.rpt]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
figure setup_worst_ps [format %.1f $setup]
figure setup_tns_ps [format %.1f [sta::total_negative_slack -max]]
figure hold_worst_ps [format %.1f $hold]
figure hold_tns_ps [format %.1f [sta::total_negative_slack -min]]
puts "== worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps"

# Split the worst slack by where paths start and end: within the top, within a tile, or across
# Ports count as the top's.
proc owner {pin} {
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash >= 0 && [string range $name 0 [expr {$slash - 1}]] in $::tile_names} {
    return tile
  }
  return top
}
foreach delay {max min} {
  set worst [dict create top "" tile "" across ""]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set start_owner [owner [get_property $end startpoint]]
    set end_owner [owner [get_property $end endpoint]]
    set class [expr {$start_owner eq $end_owner ? $start_owner : "across"}]
    set slack [get_property $end slack]
    if {[dict get $worst $class] eq "" || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
  set side [expr {$delay eq "max" ? "setup" : "hold"}]
  dict for {class slack} $worst {
    figure paths $side $class [slack_text $slack]
  }
}

# Find the worst slack of the paths through some pins, or nothing where none is constrained
proc worst_through {pins delay args} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find a tile's pins of one boundary group
proc tile_pins {name ports} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    regsub {\[\d+\]$} $port {} base
    if {$base in $ports} {
      lappend found $pin
    }
  }
  return $found
}

# Time the paths across the tile boundary, group by group
set boundary {
  bcast_i bcast_i
  bcast_q bcast_q
  bcast_strobe bcast_strobe
  bcast_commit bcast_commit
  tile_run tile_run
  tile_rst tile_rst
  tile_ring_rst tile_ring_rst
  ring_in {ring_in_valid ring_in_data}
  ring_out {ring_out_valid ring_out_data}
  overload overload
  drive_data drive_data
  scan_in scan_in
  scan_out scan_out
}
set channel [open [file join $reports boundary.rpt] w]
puts $channel "Paths across the tile boundary, corner $corner, mode $mode (slack in ps)\n"
foreach {group ports} $boundary {
  puts $channel [format "%-18s %10s %10s" $group setup hold]
  set all_pins {}
  foreach name $tile_names {
    set pins [tile_pins $name $ports]
    set all_pins [concat $all_pins $pins]
    set setup_slack [slack_text [worst_through $pins max]]
    set hold_slack [slack_text [worst_through $pins min]]
    puts $channel [format "%-18s %10s %10s" $name $setup_slack $hold_slack]
    figure boundary $group $name setup $setup_slack hold $hold_slack
  }
  puts $channel ""
  if {[llength $all_pins] == 0} {
    continue
  }
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -through $all_pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$path_fields
    }
    puts $channel "Worst $delay path through $group\n"
    puts $channel $text
  }
}
close $channel

# Time the enable from the top's run registers through tile_run to every clock gate of each tile
# Each tile gate that tile_run reaches must take the enable in the cycle after the top's register.
set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
set channel [open [file join $reports enable.rpt] w]
puts $channel "Enable paths through tile_run to the tile clock gates, corner $corner, mode $mode (slack in ps)\n"
puts $channel [format "%-40s %-40s %10s %10s" gate start setup hold]
set full {}
foreach name $tile_names {
  set run [get_pins $name/tile_run]
  set reached 0
  foreach gate $gates {
    set gate_name [get_full_name $gate]
    if {[string first $name/ $gate_name] != 0} {
      continue
    }
    set enable [get_pins $gate_name/ENA]
    set ends [find_timing_paths -through $run -to $enable -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    incr reached
    set start [get_full_name [get_property [get_property [lindex $ends 0] startpoint] instance]]
    set start_clock [get_property [lindex $ends 0] startpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set setup_slack [slack_text [worst_through $run max -to $enable]]
    set hold_slack [slack_text [worst_through $run min -to $enable]]
    puts $channel [format "%-40s %-40s %10s %10s" $gate_name $start $setup_slack $hold_slack]
    figure enable $name $gate_name start $start clock $start_clock setup $setup_slack hold $hold_slack
    lappend full $run $enable
  }
  figure enable_gates $name $reached
}
puts $channel ""
foreach {run enable} $full {
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -through $run -to $enable -path_delay $delay {*}$path_fields
    }
    puts $channel $text
  }
}
close $channel

# Measure the clock arrival at every register of one clock
# Each register's latency is taken midway between its early and late arrival, which takes the
# derates for variation off again. Latches (the scan lockup latches) are left out.
proc measure_latency {clock file_name} {
  set registers [open [file join $::reports $file_name] w]
  puts $registers "# register clock pin, early and late arrival of the rising $clock edge (ps)"
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  set latency {}
  set unclocked 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp $pattern $text -> early late]} {
      incr unclocked
      puts "== no rising $clock arrival at $pin_name"
      continue
    }
    puts $registers "$pin_name $early $late"
    set slash [string first / $pin_name]
    set owner top
    set head [string range $pin_name 0 [expr {$slash - 1}]]
    if {$head in $::tile_names} {
      set owner $head
    }
    set mid [expr {($early + $late) / 2.0}]
    foreach part [list block $owner] {
      if {![dict exists $latency $part]} {
        dict set latency $part [list $mid $mid $pin_name $pin_name 0]
      }
      lassign [dict get $latency $part] low high low_pin high_pin count
      if {$mid < $low} {
        set low $mid
        set low_pin $pin_name
      }
      if {$mid > $high} {
        set high $mid
        set high_pin $pin_name
      }
      dict set latency $part [list $low $high $low_pin $high_pin [incr count]]
    }
  }
  close $registers
  return [list $latency $unclocked]
}

# Write the spread of one clock's latencies over the block and within each tile
proc write_latency {channel clock latency key} {
  puts $channel "Clock latency of $clock at the registers, corner $::corner, mode $::mode (ps)\n"
  puts $channel [format "%-18s %9s %8s %8s %8s  %s" part registers min max spread "earliest and latest register"]
  foreach part [concat block top $::tile_names] {
    if {![dict exists $latency $part]} {
      figure $key $part registers 0
      continue
    }
    lassign [dict get $latency $part] low high low_pin high_pin count
    set spread [expr {$high - $low}]
    puts $channel [format "%-18s %9d %8.1f %8.1f %8.1f  %s" $part $count $low $high $spread $low_pin]
    puts $channel [format "%-18s %9s %8s %8s %8s  %s" "" "" "" "" "" $high_pin]
    figure $key $part registers $count min [format %.1f $low] max [format %.1f $high] \
      spread [format %.1f $spread]
  }
  puts $channel "\nClock latency of $clock as the timer reports it, with derates and without CRPR\n"
  with_output_to_variable text { report_clock_latency -clock $clock -digits 1 }
  puts $channel $text
}

# Measure clk and ring_clk
lassign [measure_latency clk registers.txt] clk_latency clk_unclocked
figure registers_unclocked $clk_unclocked
figure registers_falling [llength [all_registers -fall_clock clk -edge_triggered -clock_pins]]
lassign [measure_latency ring_clk ring_registers.txt] ring_latency ring_unclocked
figure ring_registers_unclocked $ring_unclocked
figure ring_registers_falling [llength [all_registers -fall_clock ring_clk -edge_triggered -clock_pins]]

set channel [open [file join $reports latency.rpt] w]
write_latency $channel clk $clk_latency latency
puts $channel ""
write_latency $channel ring_clk $ring_latency ring_latency
close $channel

# Name the ring node that holds a pin
# The head and tail are the top's u_ring_head and u_ring_tail. Any other top pin is named top, which
# the check does not take as a ring node.
proc ring_node {pin} {
  set name [get_full_name $pin]
  set slash [string first / $name]
  if {$slash >= 0 && [string range $name 0 [expr {$slash - 1}]] in $::tile_names} {
    return [string range $name 0 [expr {$slash - 1}]]
  }
  if {[string match u_ring_head.* $name]} {
    return head
  }
  if {[string match u_ring_tail.* $name]} {
    return tail
  }
  return top
}

# Collect the ring hops
# A hop into a tile is every path through its ring inputs. The hop to the tail is every path through a
# tile's ring outputs that ends outside the tiles, so that no tile to tile hop is counted twice.
set hops [dict create]
foreach name $tile_names {
  foreach {side ports} {in {ring_in_valid ring_in_data} out {ring_out_valid ring_out_data}} {
    set pins [tile_pins $name $ports]
    foreach delay {max min} {
      foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1] {
        set from [ring_node [get_property $end startpoint]]
        set to [ring_node [get_property $end endpoint]]
        if {$side eq "out" && $to in $tile_names} {
          continue
        }
        set slack [get_property $end slack]
        set end_pin [get_property $end endpoint]
        set end_name [get_full_name $end_pin]
        set key [list $from $to $delay]
        if {![dict exists $hops $key]} {
          dict set hops $key [list {} $slack $pins $end_pin]
        }
        lassign [dict get $hops $key] ends worst worst_pins worst_end
        if {$slack < $worst} {
          set worst $slack
          set worst_pins $pins
          set worst_end $end_pin
        }
        if {$end_name ni $ends} {
          lappend ends $end_name
        }
        dict set hops $key [list $ends $worst $worst_pins $worst_end]
      }
    }
  }
}

# Put the hops in ring order from the head, then any hop off the chain
set pairs {}
foreach key [dict keys $hops] {
  set pair [lrange $key 0 1]
  if {$pair ni $pairs} {
    lappend pairs $pair
  }
}
set ordered {}
set visited head
set node head
while {$node ne ""} {
  set step ""
  foreach pair $pairs {
    if {[lindex $pair 0] eq $node && [lindex $pair 1] ni $visited} {
      set step $pair
      break
    }
  }
  set node [lindex $step 1]
  if {$step ne ""} {
    lappend ordered $step
    lappend visited $node
  }
}
foreach pair [lsort $pairs] {
  if {$pair ni $ordered} {
    lappend ordered $pair
  }
}

# Write the hops with their worst slacks
set channel [open [file join $reports ring.rpt] w]
puts $channel "Ring hops from a node's ring registers to the next node, corner $corner, mode $mode (slack in ps)\n"
puts $channel [format "%-18s %-18s %9s %10s %9s %10s" from to endpoints setup endpoints hold]
set worst [dict create max "" min ""]
foreach pair $ordered {
  set row [list {*}$pair]
  set fields {}
  foreach delay {max min} {
    set key [list {*}$pair $delay]
    if {![dict exists $hops $key]} {
      lappend row 0 none
      lappend fields 0 none
      continue
    }
    lassign [dict get $hops $key] ends slack
    lappend row [llength $ends] [format %.1f $slack]
    lappend fields [llength $ends] [format %.1f $slack]
    if {[dict get $worst $delay] eq "" || $slack < [lindex [dict get $worst $delay] 0]} {
      dict set worst $delay [list $slack $key]
    }
  }
  puts $channel [format "%-18s %-18s %9s %10s %9s %10s" {*}$row]
  lassign $fields setup_ends setup_slack hold_ends hold_slack
  figure ring_hop {*}$pair setup_endpoints $setup_ends setup $setup_slack hold_endpoints $hold_ends \
    hold $hold_slack
}
figure ring_hops [llength $ordered]
set setup_worst [lindex [dict get $worst max] 0]
set hold_worst [lindex [dict get $worst min] 0]
figure ring_hop_worst setup [slack_text $setup_worst] hold [slack_text $hold_worst]
puts $channel "\nWorst over all hops: setup [slack_text $setup_worst], hold [slack_text $hold_worst]\n"
if {[lsearch -exact -index 1 $ordered head] >= 0} {
  puts $channel "A path from the last tile to the head passes the tail's decode of an arriving arm, which the head's"
  puts $channel "arm counter takes in the same cycle.\n"
}
puts "== [llength $ordered] ring hops, worst setup slack [slack_text $setup_worst] ps, hold [slack_text $hold_worst] ps"

# Write the worst setup and hold hop in full
foreach delay {max min} title {setup hold} {
  if {[dict get $worst $delay] eq ""} {
    continue
  }
  lassign [dict get $hops [lindex [dict get $worst $delay] 1]] ends slack pins end_pin
  with_output_to_variable text {
    report_checks -through $pins -to $end_pin -path_delay $delay {*}$path_fields
  }
  puts $channel "Worst $title path of the ring hops\n"
  puts $channel $text
}
close $channel

figure run_seconds [expr {[clock seconds] - $started}]
figure complete
close $summary
puts "== flat timing done in [expr {[clock seconds] - $started}] s"
