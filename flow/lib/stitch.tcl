# Scan chain procedures

# Name of the clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan flops of one clock port
proc scan_flops_of {port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SCAN_CELLS) [[$inst getMaster] getName]]
        && [clock_source [$inst findITerm CLK]] eq $port} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Split flops into strips of equal count, west to east
proc strips {flops count} {
  set sorted [lsort -integer -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set total [llength $sorted]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# Order a strip as a loop that starts and ends at its south end: up the west half, down the east half
proc chain_order {flops} {
  lassign [strips $flops 2] west east
  set by_y {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}}
  return [concat [lsort -integer -command $by_y $west] [lsort -decreasing -integer -command $by_y $east]]
}

# Net on an output pin, made if the pin has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a point, legalized later
proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitch one chain: a buffer from its scan input, every flop's SI from the QN before it, and a lockup
# latch on the last flop's clock into the scan output's port buffer. Returns the chain's length.
proc stitch_chain {index flops buffer_master latch_master} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set input_port [$block findBTerm scan_in\[$index\]]
  set output_port [$block findBTerm $::env(SCAN_OUTPUT_PORT)\[$index\]]
  if {$input_port eq "NULL" || $output_port eq "NULL"} {
    error "chain $index has no scan ports"
  }

  # Buffer the scan input beside its pin
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block scan_in\[$index\]]
    $input_port connect $input_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] scan_in_buffer_$index]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm Y] connect $previous
  set pin [lindex [$input_port getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  place_at $buffer [expr {max([$core xMin], min([$box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}] [$core yMin]

  # Chain the flops
  set position 0
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net [$flop findITerm QN] scan_chain_${index}_$position]
    incr position
  }

  # Hold the last bit for half a cycle in a lockup latch
  set last [lindex $flops end]
  set latch [odb::dbInst_create $block [$db findMaster $latch_master] scan_lockup_$index]
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set latched [odb::dbNet_create $block scan_lockup_out_$index]
  [$latch findITerm Q] connect $latched
  lassign [$last getLocation] x y
  place_at $latch $x $y

  # Drive the scan output from the latch, in place of its tie cell
  connect_output $output_port $latched
  return $position
}

# Drive an output port's buffer from a net, and remove the tie cell that drove it before
proc connect_output {port net} {
  set block [ord::get_db_block]
  set port_net [$port getNet]
  set sink ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  if {$sink eq "" || $sink eq "NULL"} {
    error "[$port getName] has no port buffer"
  }
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# Move synchronizer stages, known by name, from the end of a chain to its start
proc keep_off_end {flops} {
  set index [llength $flops]
  while {$index > 0 && [string match -nocase *sync* [[lindex $flops [expr {$index - 1}]] getName]]} {
    incr index -1
  }
  if {$index == 0} {
    error "a chain holds nothing but synchronizer stages"
  }
  return [concat [lrange $flops $index end] [lrange $flops 0 [expr {$index - 1}]]]
}
