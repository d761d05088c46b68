# Macro top floorplan

source flow/lib/init.tcl

puts "== reading the netlist"
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Find the tiles
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> channel]} {
    dict set tiles $channel $inst
  }
}
set channels [dict size $tiles]
if {$channels < 2 || $channels % 2} {
  error "expected an even number of tiles, found $channels"
}
set columns [expr {$channels / 2}]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
puts [format "== %d tiles of %.3f x %.3f um in two rows" $channels $tile_width $tile_height]

# Snap sizes to the M5 tracks across and to the rows up
# On M5 tracks the tile's pins and straps stay on the top's tracks in both orientations. The west
# margin also takes whole sites, so that the core starts where it is asked to.
set tech [ord::get_db_tech]
set track_dbu [[$tech findLayer M5] getPitch]
set track [expr {double($track_dbu) / $dbu}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row [expr {double([$site getHeight]) / $dbu}]
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc gcd {a b} {
  return [expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}]
}
set site_dbu [$site getWidth]
set margin_step [expr {double($track_dbu * $site_dbu / [gcd $track_dbu $site_dbu]) / $dbu}]
set margin_x [snap $::env(CORE_MARGIN) $margin_step]
set margin_y [snap $::env(CORE_MARGIN) $row]
set west [snap $::env(WEST_STRIP) $track]
set channel_y [snap_down $::env(CHANNEL) $row]

# Make the column pitch, not the channel, a whole number of M5 tracks
# The tile is not, so a channel snapped on its own leaves most columns' pins between tracks.
set channel_x [expr {[snap_down [expr {$tile_width + $::env(CHANNEL)}] $track] - $tile_width}]

# Derive core and die from the tiles
set column_pitch [expr {$tile_width + $channel_x}]
set array_x [expr {$margin_x + $west}]
set site_width [expr {double($site_dbu) / $dbu}]
set core_width [expr {$west + $columns * $tile_width + ($columns - 1) * $channel_x}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {2 * $tile_height + $channel_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "== die %.3f x %.3f um, west strip %.3f um, channels %.3f um across and %.3f um up" \
  $die_width $die_height $west $channel_x $channel_y]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
set_layer_range

puts "== tiles"
source flow/dsm_top/macros.tcl

puts "== swapping flops for scan flops"
puts "== scan flops [swap_scan_flops $::env(SCAN_ENABLE_PORT)]"

# Cut the rows around the tiles and place taps
puts "== taps"
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

puts "== reserved M7 tracks"
source flow/dsm_top/reserve.tcl

puts "== power grid"
source flow/dsm_top/pdn.tcl

puts "== pins"
source flow/dsm_top/pins.tcl

# Check that nothing of the top stands on a reserved track
set hits [reserved_track_shapes]
if {[llength $hits] > 0} {
  error "[llength $hits] shapes on reserved M7 tracks, first [lindex $hits 0]"
}

report_stage floorplan
write_db [stage_file floorplan.odb]
