# Hand-off views

source flow/lib/init.tcl

set design $::env(DESIGN_NAME)
set view $::env(VIEW)
set source $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

puts "== $view view of $design from $source.odb"
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_db [stage_file $source.odb]

# Abstract
# Every layer that the level uses is blocked over its whole outline, so the parent routes nothing
# through the level below its top layer, whether or not the level is routed yet. A routing blockage
# from the south edge to the north marks a track that the level keeps free for its parent, so the
# abstract opens it again, a wire's spacing wide on each side.
if {$view eq "abstract"} {
  set lef [file join $views_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # Find the blockages from edge to edge
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set open [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      continue
    }
    set spacing [$layer getSpacing]
    dict lappend open [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }

  # Cut them out of the obstructions on their layers
  if {[dict size $open] > 0} {
    set channel [open $lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set output {}
    set layer ""
    set in_obs 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {[regexp {^\s*END\M} $line]} {
        set in_obs 0
      }
      # Give the strips between open tracks the rules of a minimum-width wire
      # Each strip spans several tracks, so the router would take it for wide metal and keep the wide
      # spacing from the open track, while the layout has only minimum-width wires beside those tracks.
      if {[regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent layer]} {
        if {$in_obs && [dict exists $open $layer]} {
          set width [[[ord::get_db_tech] findLayer $layer] getWidth]
          set line [format "%sLAYER %s DESIGNRULEWIDTH %.3f ;" $indent $layer [expr {double($width) / $dbu}]]
        }
        lappend output $line
        continue
      }
      if {!$in_obs || ![dict exists $open $layer]
          || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        lappend output $line
        continue
      }
      set x [expr {round($x1 * $dbu)}]
      set end [expr {round($x2 * $dbu)}]
      set strips 0
      foreach gap [lsort -integer -index 0 [dict get $open $layer]] {
        lassign $gap low high
        if {min($low, $end) > $x} {
          lappend output [format "%sRECT %.3f %s %.3f %s ;" $indent [expr {double($x) / $dbu}] $y1 \
            [expr {double(min($low, $end)) / $dbu}] $y2]
          incr strips
        }
        set x [expr {max($x, $high)}]
      }
      if {$x < $end} {
        lappend output [format "%sRECT %.3f %s %s %s ;" $indent [expr {double($x) / $dbu}] $y1 $x2 $y2]
        incr strips
      }
      puts "== $layer blockage opened along [llength [dict get $open $layer]] tracks, $strips strips left"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
  }
  exit
}

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}

# Copy the constraints without their drivers
# A driving cell on the clock port would be counted into every arc of the model, and the parent
# times its own cells at these pins anyway.
set sdc_dir [file join $views_dir sdc]
file mkdir $sdc_dir
set dropped 0
foreach file [glob -directory [file dirname $::env(SDC_FILE)] $design.*.sdc] {
  set input [open $file]
  set output [open [file join $sdc_dir [file tail $file]] w]
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}
puts "== constraints without $dropped driving cell lines"

# Read them as a timing view
# The tile's constraints then leave scan_en free, so that the model keeps the shift arcs. A shift view
# leaves scan_en free at every level, because a case value would leave scan_en itself without arcs, and
# so it also holds the arcs of mode func.
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
set model ${design}_$view
if {$mode ne "func"} {
  set model ${design}_${mode}_$view
  set ::scan_en_free 1
}
set ::timing_view 1
set ::clock_tree_built [expr {$source ni {floorplan place}}]
read_sdc [file join $sdc_dir $design.$mode.sdc]

# Read the corner's parasitics where the level has them, else estimate
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set spef [stage_file $source.$view.spef]
if {![file exists $spef]} {
  set spef [stage_file $source.spef]
}
if {[file exists $spef]} {
  puts "== reading $spef"
  read_spef $spef
} else {
  puts "== estimating wires from the placement"
  estimate_parasitics -placement
}

# Write the model
set setup [format %.1f [sta::worst_slack -max]]
set hold [format %.1f [sta::worst_slack -min]]
puts "== worst setup slack $setup ps, hold $hold ps"
write_timing_model -library_name $model [file join $views_dir $model.lib]
