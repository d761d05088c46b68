# Register places

# The centre bank stands at the middle of the array. Each column's bank, the replicas of run and the
# resets for its two tiles and the first stage of their overload flags stand in the middle channel,
# beside the tile pins that they serve. All other registers and clock gates stand in the west strip.
# Each group gets a region for global placement alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Find the tiles and the middle channel
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> channel]} {
    dict set tiles $channel $inst
  }
}
set columns [expr {[dict size $tiles] / 2}]
set channel_bottom [expr {[[[dict get $tiles $columns] getBBox] yMax] + $halo}]
set channel_top [expr {[[[dict get $tiles 0] getBBox] yMin] - $halo}]

# Sort the registers and clock gates into groups by their RTL names
proc register_group {name columns} {
  set name [string map {\\ {}} $name]
  if {[regexp {\.g_column\[(\d+)\]\.} $name -> column]} {
    return $column
  }
  if {[regexp {\.(column_run_q|reset_column_q)\[(\d+)\]} $name -> register column]} {
    return $column
  }
  set replicas {\.(tile_run_q|tile_rst_q|tile_ring_rst_q|column_overload_q)\[(\d+)\]}
  if {[regexp $replicas $name -> register channel]} {
    return [expr {$channel % $columns}]
  }
  if {[regexp {^u_(broadcast|broadcast_ring|status)\.(centre_|u_centre_gate|reset_centre_q)} $name]} {
    return centre
  }
  return west
}
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    dict lappend members [register_group [$inst getName] $columns] $inst
  }
}

# Span of the tile pins that a group reads or drives, through at most two inverters or buffers
# The scan flops have only an inverted output, so most of their loads sit behind an inverter. Nets
# that reach more than one column's tiles, the clocks and scan_en, do not count.
proc block_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc tile_pins {inst depth} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [block_pins $net]] > 2} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] isBlock]} {
        lappend pins $other
      } elseif {$depth > 0 && [$iterm isOutputSignal] && [$other isInputSignal]
                && [regexp {^(INV|BUF|HB)} [[$cell getMaster] getName]]} {
        lappend pins {*}[tile_pins $cell [expr {$depth - 1}]]
      }
    }
  }
  return $pins
}

proc tile_span {insts} {
  set xs {}
  foreach inst $insts {
    foreach pin [tile_pins $inst 2] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

# Make one region with its group
proc make_region {name box insts} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

set pad [expr {round(2.0 * $dbu)}]
for {set column 0} {$column < $columns} {incr column} {
  if {![dict exists $members $column]} {
    error "no broadcast registers found for column $column"
  }
  set insts [dict get $members $column]
  set span [tile_span $insts]
  if {[llength $span] == 0} {
    error "the registers of column $column meet no tile pin"
  }
  lassign $span xmin xmax
  set tile_box [[dict get $tiles $column] getBBox]
  set box [list [expr {max([$tile_box xMin], $xmin - $pad)}] $channel_bottom \
    [expr {min([$tile_box xMax], $xmax + $pad)}] $channel_top]
  make_region column_$column $box $insts
  puts [format "== column %d: %d registers at x %.1f to %.1f um" $column [llength $insts] \
    [expr {double([lindex $box 0]) / $dbu}] [expr {double([lindex $box 2]) / $dbu}]]
}

# Put the centre bank across the middle of the array
set first_box [[dict get $tiles 0] getBBox]
set last_box [[dict get $tiles [expr {$columns - 1}]] getBBox]
set centre [expr {([$first_box xMin] + [$last_box xMax]) / 2}]
set reach [expr {round(8.0 * $dbu)}]
set insts [dict get $members centre]
set box [list [expr {$centre - $reach}] $channel_bottom [expr {$centre + $reach}] $channel_top]
make_region centre $box $insts
puts [format "== centre: %d registers at x %.1f um" [llength $insts] [expr {double($centre) / $dbu}]]

# Follow the logic behind the west registers and the input ports
# The placer keeps other cells out of a region, so the west strip's group takes every gate that only
# the west registers or the ports drive. Gates that a bank of the tree drives stay free.
set sources [dict create]
set queue {}
dict for {group insts} $members {
  foreach inst $insts {
    lappend queue [list $inst $group 1]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isSpecial]} {
    foreach iterm [$net getITerms] {
      lappend queue [list [$iterm getInst] port 0]
    }
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] inst group seed
  set master [$inst getMaster]
  if {!$seed} {
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    if {[dict exists $sources $inst] && $group in [dict get $sources $inst]} {
      continue
    }
    dict lappend sources $inst $group
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend queue [list [$load getInst] $group 0]
      }
    }
  }
}
set west [dict get $members west]
dict for {inst groups} $sources {
  if {[llength [lsearch -all -inline -not -regexp $groups {^(west|port)$}]] == 0} {
    lappend west $inst
  }
}

# Keep the west registers and their logic in the west strip
set strip_edge [expr {[$first_box xMin] - $halo}]
set core [$block getCoreArea]
make_region west [list [$core xMin] [$core yMin] $strip_edge [$core yMax]] $west
puts [format "== west strip: %d registers and clock gates, %d cells in all" \
  [llength [dict get $members west]] [llength $west]]
