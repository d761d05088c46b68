# Macro top scan chains

source flow/lib/init.tcl
source flow/lib/stitch.tcl

load_stage place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the tiles and the middle channel
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> channel]} {
    dict set tiles $channel $inst
  }
}
set columns [expr {[dict size $tiles] / 2}]
set tile_name [[[dict get $tiles 0] getMaster] getName]
set middle [expr {([[[dict get $tiles 0] getBBox] yMin] + [[[dict get $tiles $columns] getBBox] yMax]) / 2}]
set strip_edge [[[dict get $tiles 0] getBBox] xMin]
foreach inst [dict values $tiles] {
  set strip_edge [expr {min($strip_edge, [[$inst getBBox] xMin])}]
}
puts "== [dict size $tiles] tiles in two rows of $columns"

# Read the tile's own chains
set tile_report [file join build $tile_name reports stitch.chains.rpt]
if {![file exists $tile_report]} {
  error "no chain report of the tile at $tile_report"
}
set tile_chains [dict create]
set channel [open $tile_report]
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lassign $line index clock length
  dict set tile_chains $index [list $clock $length]
}
close $channel
if {[dict size $tile_chains] != 5} {
  error "the tile has [dict size $tile_chains] chains, not 5"
}

# Place a new cell inside the core at the height of a west pin
proc place_beside_pin {inst port} {
  global core
  set box [[lindex [$port getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set height [[$inst getMaster] getHeight]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  place_at $inst [$core xMin] $y
}

# Take an input pin off its net, and remove the tie cell that drove it once nothing else loads it
proc free_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set loads 0
  set ties {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      lappend ties [$other getInst]
    } elseif {[$other isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Repeat a net from a placed buffer to a tile pin, and return the net that reaches the pin
# The route runs along the buffer's column to the lane and east along the lane to the pin's column, with
# a repeater at every equal step. The last step ends on the lane beside the pin, because the stage's
# repair wants a sharp edge on a net into a tile and strung slow buffers into a full step there.
proc repeat_route {index buffer net target lane} {
  global block dbu repeater_master repeater_pitch route_cells route_nets
  lassign [$buffer getLocation] x0 y0
  set box [$target getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set rise [expr {$lane - $y0}]
  set run [expr {$x1 - $x0}]
  set length [expr {abs($rise) + abs($run)}]
  set steps [expr {max(1, int(ceil($length / ($repeater_pitch * $dbu))))}]

  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($step) * $length / $steps}]
    if {$along <= abs($rise)} {
      set x $x0
      set y [expr {$y0 + ($rise < 0 ? -$along : $along)}]
    } else {
      set x [expr {$x0 + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set y $lane
    }
    set repeater [odb::dbInst_create $block $repeater_master scan_in_repeater_${index}_$step]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block scan_in_route_${index}_$step]
    [$repeater findITerm Y] connect $net
    lappend route_cells [$repeater getName]
    lappend route_nets [$net getName]
    place_at $repeater [expr {round($x)}] [expr {round($y)}]
  }
  puts [format "== chain %d route %.1f um, %d repeaters" $index [expr {double($length) / $dbu}] $steps]
  return $net
}

# Join one chain of every tile of a row in series, from a scan input to a scan output of the top
# The scan input is buffered beside its pin and repeated to the first tile along a lane of the middle
# channel.
proc stitch_row {index row chain lane} {
  global block tiles repeater_master route_cells route_nets
  set input_port [$block findBTerm scan_in\[$index\]]
  set output_port [$block findBTerm $::env(SCAN_OUTPUT_PORT)\[$index\]]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "chain $index has no scan ports"
  }
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block scan_in\[$index\]]
    $input_port connect $input_net
  }
  set buffer [odb::dbInst_create $block $repeater_master scan_in_buffer_$index]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous
  place_beside_pin $buffer $input_port
  lappend route_cells [$buffer getName]
  lappend route_nets [$previous getName]

  set first [[dict get $tiles [lindex $row 0]] findITerm scan_in\[$chain\]]
  set previous [repeat_route $index $buffer $previous $first $lane]
  foreach channel $row {
    set tile [dict get $tiles $channel]
    set scan_input [$tile findITerm scan_in\[$chain\]]
    free_input $scan_input
    $scan_input connect $previous
    set previous [output_net [$tile findITerm scan_out\[$chain\]] scan_row_${index}_$channel]
  }
  connect_output $output_port $previous
}

# Repeat the row chains' scan inputs with BUFx12f every 85 um at most
# That step gives the least delay a um at SS with the wire values of the placement estimate
# (32.3 ohm and 0.173 fF a um). Without it the stage's slew repair strings BUFx2 every 31 um, which
# takes about 700 ps from the west pins to the east tiles and misses the period in func. Each chain
# has its own lane, two rows apart, north of the middle for the north row and south of it for the south.
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_L]
set repeater_pitch 85.0
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set lane_step [expr {2 * [$site getHeight]}]
set route_cells {}
set route_nets {}

# Stitch the rows from east to west
# A row chain passes the data of each tile chain in turn, so its polarity is that of its whole length.
# Each chain ends at the west tile, beside its scan output, because the scan outputs stay timed in func
# and leave no time for a wire across the block after a latch's falling edge. The long route from the
# scan input to the east tile is repeated instead, because func times it against 40% of the period.
set report [open [file join $::env(REPORTS_DIR) stitch.chains.rpt] w]
puts $report "chain clock flops polarity first last"
set channels [lsort -integer [dict keys $tiles]]
set north [lrange $channels 0 [expr {$columns - 1}]]
set south [lrange $channels $columns end]
foreach {base row side} [list 0 [lreverse $north] 1 5 [lreverse $south] -1] {
  for {set chain 0} {$chain < 5} {incr chain} {
    set index [expr {$base + $chain}]
    stitch_row $index $row $chain [expr {$middle + $side * ($chain + 1) * $lane_step}]
    lassign [dict get $tile_chains $chain] clock length
    set length [expr {$length * [llength $row]}]
    set polarity [expr {$length % 2 ? "inverting" : "true"}]
    set first "[[dict get $tiles [lindex $row 0]] getName]/scan_in\[$chain\]"
    set last "[[dict get $tiles [lindex $row end]] getName]/scan_out\[$chain\]"
    set line "$index $clock $length $polarity $first $last"
    puts $report $line
    puts "== chain $line"
  }
}

# Sort the top's scan flops by clock
set core_flops [scan_flops_of clk]
set ring_flops [scan_flops_of ring_clk]
set flop_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^SDF}]]
puts "== top scan flops: [llength $core_flops] on clk, [llength $ring_flops] on ring_clk, $flop_count in all"
if {[llength $core_flops] + [llength $ring_flops] != $flop_count} {
  error "some scan flops are on neither clock"
}

# Order flops as one loop: round the west strip, east along the north half of the middle channel,
# back west along its south half
proc top_order {flops} {
  global strip_edge middle
  set west {}
  set upper {}
  set lower {}
  foreach flop $flops {
    if {[inst_x $flop] < $strip_edge} {
      lappend west $flop
    } elseif {[inst_y $flop] >= $middle} {
      lappend upper $flop
    } else {
      lappend lower $flop
    }
  }
  set by_x {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}}
  return [concat [chain_order $west] [lsort -integer -command $by_x $upper] \
    [lsort -decreasing -integer -command $by_x $lower]]
}

# Split the clk loop in two halves for chains 10 and 11, and put the ring flops on chain 12
set core_order [top_order $core_flops]
set half [expr {[llength $core_order] / 2}]
set own_chains [list \
  10 clk [keep_off_end [lrange $core_order 0 [expr {$half - 1}]]] \
  11 clk [keep_off_end [lrange $core_order $half end]] \
  12 ring_clk [keep_off_end [top_order $ring_flops]]]

# Stitch the top's own chains
foreach {index clock chain} $own_chains {
  set length [stitch_chain $index $chain BUFx2_ASAP7_75t_L DLLx1_ASAP7_75t_L]
  place_beside_pin [$block findInst scan_in_buffer_$index] [$block findBTerm scan_in\[$index\]]
  set polarity [expr {$length % 2 ? "inverting" : "true"}]
  set line "$index $clock $length $polarity [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts $report $line
  puts "== chain $line"
}
close $report

# Keep the row chains' scan routes as planned
# Left free, the repairs after the tree re-buffered, downsized and moved these repeaters for their own
# wire rules and gave back up to 50 ps of the route. They are fixed in place once legal (below).
set_dont_touch [get_cells $route_cells]
set_dont_touch [get_nets $route_nets]
puts "== scan routes kept: [llength $route_cells] cells, [llength $route_nets] nets"

# Check that no scan input is left open or tied
set open [open_scan_inputs]
if {[dict size $open] > 0} {
  error "[dict size $open] scan inputs are open, such as [lindex [dict keys $open] 0]"
}
dict for {channel tile} $tiles {
  for {set chain 0} {$chain < 5} {incr chain} {
    set net [[$tile findITerm scan_in\[$chain\]] getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $drivers] != 1 || [string match TIE* [lindex $drivers 0]]} {
      error "[$tile getName]/scan_in\[$chain\] is driven by {$drivers}"
    }
  }
}

puts "== scan enable tree and legal placement"
connect_supplies
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
foreach name $route_cells {
  [$block findInst $name] setPlacementStatus FIRM
}

# Report the scan enable tree
set tree_cells 0
set widest 0
set queue [list [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_cells
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "== scan enable tree: $tree_cells buffers, at most $widest loads a net"

estimate_parasitics -placement
report_stage stitch

write_db [stage_file stitch.odb]
write_def [stage_file stitch.def]
write_verilog [stage_file stitch.v]
