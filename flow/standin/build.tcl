# Chip-level stand-in

set started [clock seconds]
set views $::env(STANDIN_VIEWS)
set out $::env(STANDIN_DIR)
file mkdir $out

# Read the kit and the macro's abstract
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef [file join $views dsm_top.lef]
set db [ord::get_db]
set tech [$db getTech]
set macro_master [$db findMaster dsm_top]
set flop_master [$db findMaster $::env(STANDIN_FLOP)]
if {$macro_master eq "NULL" || $flop_master eq "NULL"} {
  error "the abstract or the flop $::env(STANDIN_FLOP) is missing"
}

# Create an empty chip
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip chip_standin]
$block setDefUnits 1000
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# Size the die around the macro
# The macro's origin sits on a common multiple of the M4, M5 and M7 pitches (48 and 64 nm) and of the
# site (54 nm by 270 nm), so its pins and reserved tracks fall on the chip's tracks.
set margin_x $::env(STANDIN_MARGIN_X)
set margin_y $::env(STANDIN_MARGIN_Y)
set macro_width [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set macro_x [to_dbu $margin_x]
set macro_y [to_dbu $margin_y]
set die_width [expr {$macro_width + 2 * $macro_x}]
set die_height [expr {$macro_height + 2 * $macro_y}]
foreach {name value step} [list x $macro_x 1728 y $macro_y 2160] {
  if {$value % $step != 0} {
    error "macro $name [expr {double($value) / $dbu}] um is off the $step nm grid"
  }
}
set row_height 270
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list 1.08 1.08 [expr {double($die_width) / $dbu - 1.08}] [expr {double($die_height) / $dbu - 1.08}]]
source $::env(MAKE_TRACKS)
puts [format "== die %.3f x %.3f um, macro at (%.3f, %.3f)" [expr {double($die_width) / $dbu}] \
  [expr {double($die_height) / $dbu}] $margin_x $margin_y]

# Fix the macro in place
# The database's FIRM status is written to DEF as FIXED.
set macro [odb::dbInst_create $block $macro_master u_macro]
$macro setOrient R0
$macro setOrigin $macro_x $macro_y
$macro setPlacementStatus FIRM

# Read the clock of each macro port from the hand-off constraints
set port_clock [dict create]
set channel [open [file join $views dsm_top.func.sdc]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{(\S+)\}\]$} $line \
    -> direction clock port]} {
    dict set port_clock $port $clock
  }
}
close $channel
puts "== [dict size $port_clock] macro ports with a clock in the hand-off constraints"

# Drive each reset from its own clock domain
# The resets carry a maximum delay rather than a port delay, so the constraints name no clock for them.
dict set port_clock rst_n clk
dict set port_clock ring_rst_n ring_clk

# Collect the macro's signal pins by edge
proc pin_box {mterm} {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 1} {
    error "pin [$mterm getName] has [llength $boxes] shapes"
  }
  return [lindex $boxes 0]
}
set west_pins {}
set north_pins {}
set south_pins {}
foreach mterm [$macro_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [pin_box $mterm] layer x_low y_low x_high y_high
  set entry [list [$mterm getName] $layer $x_low $y_low $x_high $y_high]
  if {$x_low == 0} {
    lappend west_pins $entry
  } elseif {$y_high == $macro_height} {
    lappend north_pins [linsert $entry 0 $x_low]
  } elseif {$y_low == 0} {
    lappend south_pins [linsert $entry 0 $x_low]
  } else {
    error "pin [$mterm getName] lies on no west, north or south edge"
  }
}
puts "== macro pins: [llength $west_pins] west, [llength $north_pins] north, [llength $south_pins] south"

# Take every drive pin of a step along each edge, counted from the west end
set drive_step $::env(STANDIN_DRIVE_STEP)
proc every_nth {pins step} {
  set chosen {}
  set index 0
  foreach entry [lsort -integer -index 0 $pins] {
    if {$index % $step == 0} {
      lappend chosen [lrange $entry 1 end]
    }
    incr index
  }
  return $chosen
}
set north_sample [every_nth $north_pins $drive_step]
set south_sample [every_nth $south_pins $drive_step]

# Make a chip port with one pin shape
proc make_port {net name direction layer x_low y_low x_high y_high} {
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $direction
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x_low $y_low $x_high $y_high
  $bpin setPlacementStatus FIRM
  return $bterm
}

# Make the clock and scan enable ports on the west edge, level with the macro's pins
set chip_nets [dict create]
foreach entry $west_pins {
  lassign $entry name layer x_low y_low x_high y_high
  if {$name ni {clk ring_clk scan_en}} {
    continue
  }
  set net [odb::dbNet_create $block $name]
  make_port $net $name INPUT $layer 0 [expr {$macro_y + $y_low}] [expr {$x_high - $x_low}] [expr {$macro_y + $y_high}]
  [$macro findITerm $name] connect $net
  dict set chip_nets $name $net
}
foreach name {clk ring_clk scan_en} {
  if {![dict exists $chip_nets $name]} {
    error "the macro has no west pin $name"
  }
}

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Extend the macro's M9 straps to the die edges and tie each net together with M8 straps in the margins
set m9 [$tech findLayer M9]
set m8 [$tech findLayer M8]
set strap_width [to_dbu $::env(STANDIN_STRAP_WIDTH)]
set macro_top [expr {$macro_y + $macro_height}]
set strap_y [dict create \
  VDD [list [expr {$macro_y / 3}] [expr {$macro_top + 2 * $macro_y / 3}]] \
  VSS [list [expr {2 * $macro_y / 3}] [expr {$macro_top + $macro_y / 3}]]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set columns {}
  foreach mpin [[$macro_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m9 && [$box yMin] == 0 && [$box yMax] == $macro_height} {
        lappend columns [list [expr {$macro_x + [$box xMin]}] [expr {$macro_x + [$box xMax]}]]
      }
    }
  }
  set columns [lsort -integer -index 0 $columns]
  foreach column $columns {
    lassign $column x_low x_high
    odb::dbSBox_create $swire $m9 $x_low 0 $x_high $macro_y STRIPE
    odb::dbSBox_create $swire $m9 $x_low $macro_top $x_high $die_height STRIPE
  }

  # Join north and south with one strap in each side margin, so that the grid is one piece without the macro
  set side_offset [dict get {VDD 3 VSS 5} $net_name]
  set west [expr {$macro_x * $side_offset / 8}]
  set east [expr {$die_width - $west}]
  foreach x_low [list [expr {$west - $strap_width / 2}] [expr {$east - $strap_width / 2}]] {
    odb::dbSBox_create $swire $m9 $x_low 0 [expr {$x_low + $strap_width}] $die_height STRIPE
  }
  set port [make_port $net $net_name INOUT M9 [expr {$west - $strap_width / 2}] 0 \
    [expr {$west + $strap_width / 2}] $strap_width]
  $port setSigType [$net getSigType]
  set west [expr {$west - $strap_width / 2}]
  set east [expr {$east + $strap_width / 2}]
  foreach centre [dict get $strap_y $net_name] {
    set y_low [expr {$centre - $strap_width / 2}]
    odb::dbSBox_create $swire $m8 $west $y_low $east [expr {$y_low + $strap_width}] STRIPE
  }
  puts "== $net_name: [llength $columns] macro straps on M9, extended north and south"
}

# Add the vias where each net's M8 and M9 straps cross
# The kit's deck wants wider cut spacing between M8 and M9 than pdngen's default arrays give.
define_pdn_grid -name standin -existing
add_pdn_connect -grid standin -layers {M8 M9} -cut_pitch 0.114
pdngen

# Check the grid before the chip's flops join it, because they have no rails
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Place a flop beside each sampled pin, facing it across the margin
# A flop's QN drives a macro input and a macro output drives a flop's D, so that every path to the
# macro ends in a register of the chip. A driving flop feeds its own D, which keeps no input open.
set flop_gap [to_dbu $::env(STANDIN_FLOP_GAP)]
set flop_width [$flop_master getWidth]
set flop_count 0
proc add_flop {pin x y} {
  global block macro flop_master chip_nets port_clock flop_count
  set base [regsub -all {[\[\]]} $pin _]
  set base [string trimright $base _]
  set flop [odb::dbInst_create $block $flop_master chip_$base]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  if {![dict exists $port_clock $pin]} {
    error "no clock for macro pin $pin in the hand-off constraints"
  }
  [$flop findITerm CLK] connect [dict get $chip_nets [dict get $port_clock $pin]]
  set net [odb::dbNet_create $block net_$base]
  set iterm [$macro findITerm $pin]
  $iterm connect $net
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    [$flop findITerm QN] connect $net
    [$flop findITerm D] connect $net
  } else {
    [$flop findITerm D] connect $net
  }
  incr flop_count
}
foreach entry $west_pins {
  lassign $entry name layer x_low y_low x_high y_high
  if {$name in {clk ring_clk scan_en}} {
    continue
  }
  add_flop $name [expr {$macro_x - $flop_gap - $flop_width}] [expr {$macro_y + $y_low}]
}
foreach entry $north_sample {
  lassign $entry name layer x_low y_low x_high y_high
  add_flop $name [expr {$macro_x + $x_low}] [expr {$macro_y + $macro_height + $flop_gap}]
}
foreach entry $south_sample {
  lassign $entry name layer x_low y_low x_high y_high
  add_flop $name [expr {$macro_x + $x_low}] [expr {$macro_y - $flop_gap - $row_height}]
}
puts "== $flop_count chip flops: [expr {[llength $west_pins] - 3}] west,\
 [llength $north_sample] north, [llength $south_sample] south (every $drive_step. drive pin)"

# Find the reserved M7 tracks of the macro from its abstract
# A reserved track is an M7 gap in the obstructions that holds one track. Its centre line is the track.
set m7 [$tech findLayer M7]
set m7_width [$m7 getWidth]
set covers {}
foreach obstruction [$macro_master getObstructions] {
  if {[$obstruction getTechLayer] eq $m7} {
    lappend covers [list [$obstruction xMin] [$obstruction xMax]]
  }
}
set covers [lsort -integer -index 0 $covers]

# Place each track at its gap's centre
# A gap at an edge of the outline is cut short, so its track lies one clearance inside the gap's inner
# side, with the clearance taken from the gaps within the outline.
set gaps {}
set edge 0
foreach cover [concat $covers [list [list $macro_width $macro_width]]] {
  lassign $cover low high
  if {$low - $edge >= $m7_width} {
    lappend gaps [list $edge $low]
  }
  set edge [expr {max($edge, $high)}]
}
set clearance [expr {([lindex $gaps 1 1] - [lindex $gaps 1 0]) / 2}]
set reserved {}
foreach gap $gaps {
  lassign $gap low high
  if {$low == 0} {
    lappend reserved [expr {$high - $clearance}]
  } elseif {$high == $macro_width} {
    lappend reserved [expr {$low + $clearance}]
  } else {
    lappend reserved [expr {($low + $high) / 2}]
  }
}
set track_grid [$block findTrackGrid $m7]
set track_origin [lindex [$track_grid getGridX] 0]
set track_pitch [expr {[lindex [$track_grid getGridX] 1] - $track_origin}]
foreach x $reserved {
  if {($macro_x + $x - $track_origin) % $track_pitch != 0} {
    error "reserved M7 gap at [expr {double($x) / $dbu}] um of the macro is off the chip's M7 tracks"
  }
}
puts "== [llength $reserved] reserved M7 tracks in the abstract"

# Run one chip net from south to north on every reserved track
set half [expr {$m7_width / 2}]
set track_file [open [file join $out reserved_tracks.txt] w]
puts $track_file "# net x_dbu (reserved M7 track in chip coordinates, $dbu units a micron)"
set index 0
foreach x $reserved {
  set chip_x [expr {$macro_x + $x}]
  set net [odb::dbNet_create $block cross_$index]
  make_port $net "cross_in\[$index\]" INPUT M7 [expr {$chip_x - $half}] 0 [expr {$chip_x + $half}] $track_pitch
  make_port $net "cross_out\[$index\]" OUTPUT M7 [expr {$chip_x - $half}] [expr {$die_height - $track_pitch}] \
    [expr {$chip_x + $half}] $die_height
  puts $track_file "cross_$index $chip_x"
  incr index
}
close $track_file

# Join the flops' supply pins and legalize them
global_connect
set_placement_padding -global -left 0 -right 0
detailed_placement
check_placement -verbose

write_db [file join $out standin_placed.odb]
puts "== built in [expr {[clock seconds] - $started}] s"
