# ECO procedures

# Look an object up by its name as the netlist writes it, with or without escaped brackets
proc eco_lookup {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no $kind $name in the database"
}

# Patch commands, as scripts/eco_cones.py writes them
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  # Escape bus brackets in a register's name, as the netlist reader does for the release's registers
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  lappend ::eco_cells $inst
}

proc eco_connect {inst_name pin net_name} {
  set net [eco_lookup net $net_name]
  set iterm [[eco_lookup inst $inst_name] findITerm $pin]
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[eco_lookup inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  eco_connect $inst_name $pin $net_name
  incr ::eco_reconnected
}

proc eco_clock {inst_name root} {
  lappend ::eco_clocks [eco_lookup inst $inst_name] $root
}

proc eco_scan {inst_name} {
  lappend ::eco_scan_flops [eco_lookup inst $inst_name]
}

# Remove a cell that drives nothing, and each net that it leaves without pins
proc eco_remove {inst_name} {
  set inst [eco_lookup inst $inst_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  lappend ::eco_removed $inst_name
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      dict set ::eco_touched [$net getName] 1
    }
  }
}

# Centre of the placed cells on a cell's nets, clock and supply nets left out
proc eco_neighbour_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Put each new cell at the centre of its placed neighbours, then legalize the new cells alone
proc eco_place {} {
  set waiting $::eco_cells
  for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
    set next {}
    foreach inst $waiting {
      set centre [eco_neighbour_centre $inst]
      if {$centre eq ""} {
        lappend next $inst
        continue
      }
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
    set waiting $next
  }
  if {[llength $waiting] > 0} {
    error "[llength $waiting] new cells have no placed neighbour"
  }
  eco_legalize
}

# Legalize with every other cell locked, then give the cells back their status
proc eco_legalize {} {
  set statuses {}
  set new [dict create]
  foreach inst $::eco_cells {
    dict set new $inst 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new $inst]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# The clock gate or port that a clock pin hangs from, through buffers and inverters
proc eco_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc eco_distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Clock each new flop from the leaf net of the nearest old flop under the same gate or port
proc eco_connect_clocks {} {
  set new [dict create]
  foreach inst $::eco_cells {
    dict set new $inst 1
  }
  set sinks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $new $inst] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend sinks [eco_clock_root [$inst findITerm CLK]] $inst
  }
  foreach {inst root} $::eco_clocks {
    if {![dict exists $sinks $root]} {
      error "no old flop hangs from $root"
    }
    set best ""
    foreach sink [dict get $sinks $root] {
      set distance [eco_distance $inst $sink]
      if {$best eq "" || $distance < $best_distance} {
        set best $sink
        set best_distance $distance
      }
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    dict set ::eco_touched [$net getName] 1
    puts "== clock [$inst getName] from [$net getName] beside [$best getName]"
  }
}

# Put the new flops on the chain of their clock port, after the nearest old flop whose output drives
# the next flop's scan input directly, with the scan enable of that flop
proc eco_stitch {} {
  set new [dict create]
  foreach inst $::eco_cells {
    dict set new $inst 1
  }
  set groups [dict create]
  foreach inst $::eco_scan_flops {
    dict lappend groups [clock_source [$inst findITerm CLK]] $inst
  }
  dict for {port flops} $groups {
    set centre_x 0
    set centre_y 0
    foreach inst $flops {
      lassign [$inst getLocation] x y
      incr centre_x $x
      incr centre_y $y
    }
    set centre_x [expr {$centre_x / [llength $flops]}]
    set centre_y [expr {$centre_y / [llength $flops]}]

    # Find the insertion point
    set best ""
    foreach flop [scan_flops_of $port] {
      if {[dict exists $new $flop]} {
        continue
      }
      set output [[$flop findITerm QN] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set next ""
      foreach iterm [$output getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        continue
      }
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_next $next
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no insertion point on the chain of $port"
    }

    # Order the new flops by nearest neighbour from there
    set order {}
    set current $best
    set left $flops
    while {[llength $left] > 0} {
      set pick ""
      foreach inst $left {
        set distance [eco_distance $current $inst]
        if {$pick eq "" || $distance < $pick_distance} {
          set pick $inst
          set pick_distance $distance
        }
      }
      lappend order $pick
      set left [lsearch -all -inline -not -exact $left $pick]
      set current $pick
    }

    # Splice them in
    set enable [[$best findITerm SE] getNet]
    set previous [[$best findITerm QN] getNet]
    dict set ::eco_touched [$previous getName] 1
    dict set ::eco_touched [$enable getName] 1
    $best_next disconnect
    foreach inst $order {
      [$inst findITerm SE] connect $enable
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $best_next connect $previous
    puts "== chain of $port: [llength $order] flops after [$best getName], before [[$best_next getInst] getName]"
    lappend ::eco_chain_report [list $port [$best getName] [lmap inst $order {$inst getName}] [[$best_next getInst] getName]]
  }
}

# Destroy the wires of every net whose pins changed, so that the router connects it again
proc eco_unroute {} {
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# Index of the chain that a scan flop is on: follow the chain to its lockup latch
proc eco_chain_of {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> index]} {
        return $index
      }
      if {($pin eq "SI" && [string match SDF* $master]) || [regexp {^(BUF|HB)} $master]} {
        set next [$inst findITerm [expr {$pin eq "SI" ? "QN" : "Y"}]]
        break
      }
    }
    if {$next eq ""} {
      error "the chain after [$flop getName] ends without a lockup latch"
    }
    set net [$next getNet]
  }
  error "the chain after [$flop getName] does not end"
}

# Chain report of the ECO: the release's, with the new flops added to their chains
proc eco_write_chains {release_report report} {
  set added [dict create]
  foreach entry $::eco_chain_report {
    lassign $entry port after flops
    set index [eco_chain_of [eco_lookup inst $after]]
    dict incr added $index [llength $flops]
  }
  set input [open $release_report]
  set output [open $report w]
  foreach line [split [string trimright [read $input] "\n"] "\n"] {
    if {[regexp {^(\d+) (\S+) (\d+) \S+ (.*)$} $line -> index clock length rest] && [dict exists $added $index]} {
      set length [expr {$length + [dict get $added $index]}]
      set polarity [expr {$length % 2 ? "inverting" : "true"}]
      set line "$index $clock $length $polarity $rest"
    }
    puts $output $line
  }
  close $input
  close $output
}

# Lengthen the chains that pass through the tiles by what the tile's ECO added to each tile chain.
# Chain c of the top runs through tile chain c modulo its count.
proc eco_add_tile_chains {report release_tile_report eco_tile_report} {
  foreach {name file} [list release $release_tile_report eco $eco_tile_report] {
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\d+) \S+ (\d+) } $line -> index length]} {
        dict set tile $name $index $length
      }
    }
    close $channel
  }
  set tile_chains [dict size [dict get $tile release]]
  set channel [open $report]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set output [open $report w]
  foreach line $lines {
    if {[regexp {^(\d+) (\S+) (\d+) \S+ (g_tile\S+ .*)$} $line -> index clock length rest]} {
      set tile_index [expr {$index % $tile_chains}]
      set release_length [dict get $tile release $tile_index]
      if {$length % $release_length != 0} {
        error "top chain $index ($length flops) is no whole number of tile chains of $release_length"
      }
      set tiles [expr {$length / $release_length}]
      set length [expr {$tiles * [dict get $tile eco $tile_index]}]
      set polarity [expr {$length % 2 ? "inverting" : "true"}]
      set line "$index $clock $length $polarity $rest"
    }
    puts $output $line
  }
  close $output
}

# Hold repair of the changed nets alone: mark every other signal net do-not-touch, so that the repair
# leaves the paths that the release signed off as they are, or clear the marks again
proc eco_fence_unchanged {fence} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $::eco_touched [$net getName]]} {
      continue
    }
    $net setDoNotTouch $fence
    incr count
  }
  return $count
}
