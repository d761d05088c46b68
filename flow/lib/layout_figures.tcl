# Layout figures as JSON

# Read the LEF files and the DEF, if one is given
set started [clock milliseconds]
foreach lef $::env(LAYOUT_LEF_FILES) {
  read_lef $lef
}
set def_file [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : ""}]
if {$def_file ne ""} {
  read_def $def_file
}
set tech [[ord::get_db] getTech]
set shape_layers [expr {[info exists ::env(LAYOUT_SHAPE_LAYERS)] ? $::env(LAYOUT_SHAPE_LAYERS) : {}}]

# DEF names lose their escapes, as the checks match plain names
proc quote {text} {
  return "\"[string map {\\ {} \" \\\"} $text]\""
}

proc box {shape} {
  return "[$shape xMin], [$shape yMin], [$shape xMax], [$shape yMax]"
}

proc object {pairs} {
  set items {}
  foreach {key value} $pairs {
    lappend items "[quote $key]: $value"
  }
  return "\{[join $items {, }]\}"
}

proc array_of {items {separator ", "}} {
  return "\[[join $items $separator]\]"
}

proc strings {names} {
  return [array_of [lmap name $names {quote $name}]]
}

# Give orientations and placement as DEF writes them
array set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
array set statuses {FIRM FIXED LOCKED FIXED}

proc status {value} {
  return [expr {[info exists ::statuses($value)] ? $::statuses($value) : $value}]
}

proc layer_box {shape} {
  return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Boxes of a placed via, by layer name
proc via_boxes {via x y} {
  global via_shapes
  if {![info exists via_shapes($via)]} {
    set via_shapes($via) [lmap shape [$via getBoxes] {layer_box $shape}]
  }
  return [lmap box $via_shapes($via) {
    lassign $box layer x0 y0 x1 y1
    list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]
  }]
}

proc shape_of {layer x0 y0 x1 y1 owner kind} {
  return "\[[quote $layer], $x0, $y0, $x1, $y1, [quote $owner], [quote $kind]\]"
}

# Collect the technology
set routing {}
set layers {}
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    lappend routing [$layer getName]
  }
  lappend layers [object [list name [quote [$layer getName]] type [quote $type] \
    direction [quote [$layer getDirection]] width [$layer getWidth] spacing [$layer getSpacing]]]
}

# Every pin shape of a block, on every layer, with vias broken into their boxes
proc block_pin_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape isVia]} {
          set pin_boxes [via_boxes [$shape getTechVia] {*}[$shape getViaXY]]
        } else {
          set pin_boxes [list [layer_box $shape]]
        }
        foreach pin_box $pin_boxes {
          lassign $pin_box layer x0 y0 x1 y1
          lappend boxes "\[[quote $layer], $x0, $y0, $x1, $y1\]"
        }
      }
    }
    lappend pins "[quote [$mterm getName]]: [array_of $boxes]"
  }
  return "\{[join $pins {, }]\}"
}

# Collect sites and masters
set sites {}
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach site [$lib getSites] {
    lappend sites "[quote [$site getName]]: \[[$site getWidth], [$site getHeight]\]"
  }
  foreach master [$lib getMasters] {
    set pins {}
    set geometry [$master getObstructions]
    foreach mterm [$master getMTerms] {
      lappend pins [array_of [list [quote [$mterm getName]] [quote [$mterm getIoType]] [quote [$mterm getSigType]]]]
      foreach mpin [$mterm getMPins] {
        lappend geometry {*}[$mpin getGeometry]
      }
    }
    set master_layers {}
    set master_shapes {}
    foreach shape $geometry {
      if {[$shape getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      lappend master_layers $layer
      if {$layer in $shape_layers} {
        lappend master_shapes "\[[quote $layer], [box $shape]\]"
      }
    }
    lassign [$master getOrigin] origin_x origin_y
    set figures [list type [quote [$master getType]] width [$master getWidth] height [$master getHeight] \
      origin "\[$origin_x, $origin_y\]" pins [array_of $pins] layers [strings [lsort -unique $master_layers]] \
      shapes [array_of $master_shapes]]
    if {[$master isBlock]} {
      lappend figures pin_shapes [block_pin_shapes $master] obstructions [llength [$master getObstructions]]

      # List the spacing that the router keeps from each obstruction
      # A wide obstruction takes the spacing of its width, unless it gives a narrower design-rule width.
      set obstruction_spacing {}
      foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $shape_layers} {
          continue
        }
        set rule_width [$shape getDesignRuleWidth]
        if {$rule_width < 0} {
          set rule_width [expr {min([$shape getDX], [$shape getDY])}]
        }
        set spacing [$layer getSpacing $rule_width [expr {max([$shape getDX], [$shape getDY])}]]
        lappend obstruction_spacing "\[[quote [$layer getName]], [box $shape], $spacing\]"
      }
      lappend figures obstruction_spacing [array_of $obstruction_spacing]
    }
    lappend masters "[quote [$master getName]]: [object $figures]"
  }
}

# Write the library alone when no DEF is given
proc write_figures {pairs} {
  set handle [open $::env(LAYOUT_JSON) w]
  puts $handle [object $pairs]
  close $handle
  puts "wrote $::env(LAYOUT_JSON) in [expr {([clock milliseconds] - $::started) / 1000.0}] s"
}

set library [list dbu [$tech getDbUnitsPerMicron] layers [array_of $layers ",\n  "] \
  sites "\{[join $sites {, }]\}" masters "\{\n[join $masters ",\n"]\}"]
if {$def_file eq ""} {
  write_figures $library
  exit
}
set block [ord::get_db_block]

# Collect rows and tracks
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend rows [object [list site [quote [[$row getSite] getName]] x $x y $y count [$row getSiteCount] \
    step [$row getSpacing] orient [quote $orients([$row getOrient])] direction [quote [$row getDirection]]]]
}
set tracks {}
foreach grid [$block getTrackGrids] {
  set name [[$grid getTechLayer] getName]
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lassign [$grid getGridPatternX $index] start count step
    lappend tracks [object [list layer [quote $name] axis {"X"} start $start count $count step $step]]
  }
  for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
    lassign [$grid getGridPatternY $index] start count step
    lappend tracks [object [list layer [quote $name] axis {"Y"} start $start count $count step $step]]
  }
}

# Stop after the outline, rows and tracks when nothing else is asked for
set header_only [expr {[info exists ::env(LAYOUT_HEADER_ONLY)] && $::env(LAYOUT_HEADER_ONLY) eq "1"}]
if {$header_only} {
  write_figures [list design [quote [$block getName]] {*}$library die "\[[box [$block getDieArea]]\]" \
    rows [array_of $rows ",\n  "] tracks [array_of $tracks ",\n  "]]
  exit
}

# Instances as name, master, status, location, orientation and halo
# Only blocks can carry a halo.
proc instance_figures {block} {
  global orients
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists masters($master)]} {
      set masters($master) [list [quote [$master getName]] [$master isBlock]]
    }
    lassign $masters($master) master_name is_block
    lassign [$inst getLocation] x y
    set halo null
    if {$is_block && [set halo_box [$inst getHalo]] ne "NULL"} {
      set halo "\[[box $halo_box]\]"
    }
    lappend insts "\[[quote [$inst getName]], $master_name, [quote [status [$inst getPlacementStatus]]], $x, $y,\
      [quote $orients([$inst getOrient])], $halo\]"
  }
  return $insts
}

# Collect instances
set insts [instance_figures $block]
puts "[llength $insts] instances"

# Collect pins
set pins {}
set shapes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set placed 1
    }
    foreach shape [$bpin getBoxes] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set pin_boxes [via_boxes $via {*}[$shape getViaXY]]
      } else {
        set pin_boxes [list [layer_box $shape]]
      }
      foreach pin_box $pin_boxes {
        lassign $pin_box layer x0 y0 x1 y1
        lappend boxes "\[[quote $layer], $x0, $y0, $x1, $y1\]"
        if {$layer in $shape_layers} {
          lappend shapes [shape_of $layer $x0 $y0 $x1 $y1 "pin $name" pin]
        }
      }
    }
  }
  set net [$bterm getNet]
  lappend pins [object [list name [quote $name] net [quote [expr {$net eq "NULL" ? "" : [$net getName]}]] \
    direction [quote [$bterm getIoType]] use [quote [$bterm getSigType]] placed [expr {$placed ? "true" : "false"}] \
    boxes [array_of $boxes]]]
}

# Collect blockages
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [object [list soft [expr {[$blockage isSoft] ? "true" : "false"}] \
    box "\[[box [$blockage getBBox]]\]"]]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  lappend obstructions [object [list layer [quote [[$shape getTechLayer] getName]] \
    except_pg [expr {[$obstruction isExceptPGNetsObstruction] ? "true" : "false"}] box "\[[box $shape]\]"]]
}

# Shapes of one special net, counted by layer and kind
# Only routing layers are listed and counted, as cut shapes do not route.
proc special_figures {net} {
  global routing shape_layers
  set name [$net getName]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set boxes [via_boxes $via {*}[$shape getViaXY]]
        set kind via
        set owner "$name [$via getName]"
      } else {
        set boxes [list [layer_box $shape]]
        set kind wire
        set owner $name
      }
      foreach item $boxes {
        lassign $item layer x0 y0 x1 y1
        if {$layer ni $routing} {
          continue
        }
        dict incr counts($layer) $kind
        if {$layer in $shape_layers} {
          lappend shapes [shape_of $layer $x0 $y0 $x1 $y1 $owner special]
        }
      }
    }
  }
  set items {}
  foreach layer [lsort [array names counts]] {
    set pair [dict merge {wire 0 via 0} $counts($layer)]
    lappend items "[quote $layer]: [object [list wire [dict get $pair wire] via [dict get $pair via]]]"
  }
  return [list [lsort [array names counts]] "[quote $name]: \{[join $items {, }]\}" $shapes]
}

# Collect special wiring
set special_layers {}
set special_counts {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    lassign [special_figures $net] net_layers net_counts net_shapes
    lappend special_layers {*}$net_layers
    lappend special_counts $net_counts
    lappend shapes {*}$net_shapes
  }
}

# Offsets of a wire's patches in their order
# The decoder's getRect takes output arguments, which Tcl cannot pass, so the offsets are read from the
# wire's own data: a RECT opcode (14 under the opcode mask 0x1f) and three operands.
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      for {set operand 0} {$operand < 4} {incr operand} {
        lappend offsets [$wire getData [expr {$index + $operand}]]
      }
    }
  }
  return $offsets
}

# Layers and wanted shapes of one signal wire
# The decoder gives the wire's layers and patches. Only a wire on a layer whose shapes are wanted is
# walked again with the path iterator, which gives its segments and vias as the router drew them.
proc wire_figures {wire name} {
  global shape_layers via_layers
  set decoder $::decoder
  set paths $::paths
  set path $::path
  set path_shape $::path_shape
  set end $odb::dbWireDecoder_END_DECODE
  set rect $odb::dbWireDecoder_RECT
  set new_layer [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  set point [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
  set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
  set shapes {}

  # Find layers and patches
  set patches {}
  set layers {}
  set layer ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $end} {
    if {$opcode in $point} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode in $new_layer} {
      set layer [[$decoder getLayer] getName]
      lappend layers $layer
    } elseif {$opcode in $via_opcodes} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {![info exists via_layers($via)]} {
        set via_layers($via) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      }
      lassign $via_layers($via) bottom top
      lappend layers $bottom $top
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    } elseif {$opcode == $rect} {
      if {$patches eq ""} {
        set patches [wire_patches $wire]
      }
      set patches [lassign $patches dx0 dy0 dx1 dy1]
      if {$layer in $shape_layers} {
        lappend shapes [shape_of $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
          [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] $name regular]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {![llength [lmap layer $shape_layers {expr {$layer in $layers ? $layer : [continue]}}]]} {
    return [list $layers $shapes]
  }

  # Add segments and vias
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes [via_boxes $via {*}[$shape getViaXY]]
        set owner "$name [$via getName]"
      } else {
        set boxes [list [layer_box $shape]]
        set owner $name
      }
      foreach item $boxes {
        lassign $item layer x0 y0 x1 y1
        if {$layer in $shape_layers} {
          lappend shapes [shape_of $layer $x0 $y0 $x1 $y1 $owner regular]
        }
      }
    }
  }
  return [list $layers $shapes]
}

# Collect signal nets and their wiring
set nets {}
set wire_layers {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set connections {}
  foreach iterm [$net getITerms] {
    lappend connections "\[[quote [[$iterm getInst] getName]], [quote [[$iterm getMTerm] getName]]\]"
  }
  foreach bterm [$net getBTerms] {
    lappend connections "\[\"PIN\", [quote [$bterm getName]]\]"
  }
  lappend nets "\[[quote $name], [array_of $connections]\]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lassign [wire_figures $wire $name] net_layers net_shapes
    lappend wire_layers {*}$net_layers
    lappend shapes {*}$net_shapes
  }
}
set wire_layers [lmap layer [lsort -unique $wire_layers] {expr {$layer in $routing ? $layer : [continue]}}]

# Collect fill
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $shape_layers} {
    set rect [$fill getRect]
    lappend shapes [shape_of $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill fill]
  }
}
puts "[llength $nets] signal nets, [llength $shapes] shapes on\
  [expr {$shape_layers eq "" ? "no layer" : $shape_layers}]"

# Write the figures
set die [$block getDieArea]
write_figures [list design [quote [$block getName]] {*}$library \
  die "\[[box $die]\]" \
  rows [array_of $rows ",\n  "] \
  tracks [array_of $tracks ",\n  "] \
  insts [array_of $insts ",\n  "] \
  pins [array_of $pins ",\n  "] \
  blockages [array_of $blockages ",\n  "] \
  obstructions [array_of $obstructions ",\n  "] \
  wire_layers [strings $wire_layers] \
  special_layers [strings [lsort -unique $special_layers]] \
  special_counts "\{[join $special_counts {, }]\}" \
  nets [array_of $nets ",\n  "] \
  shapes [array_of $shapes ",\n  "]]
