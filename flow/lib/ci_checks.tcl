# Placed-level checks for CI

source flow/lib/init.tcl

puts "== loading place"
read_db [stage_file place.odb]
read_slow_corner

# The constraints are read as written, scan_en case analysis included.
read_sdc $::env(SDC_FILE)

set reports $::env(REPORTS_DIR)
set failures {}

# Check endpoints, clocks and delays. Until the chains are stitched, the open scan inputs of the
# scan flops are unconstrained endpoints: they are counted apart, and nothing else may be listed.
check_setup -verbose > $reports/ci_setup.rpt
set open_scan_inputs [open_scan_inputs]
set channel [open $reports/ci_setup.rpt]
set listed 0
set excused 0
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> item]} {
    if {[string match "*unconstrained endpoint*" $heading] && [dict exists $open_scan_inputs $item]} {
      incr excused
    } else {
      lappend failures "check_setup: $heading: $item"
      incr listed
    }
    continue
  }
  lappend failures "check_setup: line not understood: $line"
}
close $channel
puts "== unconstrained or unclocked items $listed, open scan inputs $excused"

# Check macros: placed, inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {![$macro isPlaced]} {
    lappend failures "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  } elseif {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "== macros [llength $macros]"

# Check legal placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Check that every supply pin is on its net and every net on the grid
set open [open_supply_pins]
puts "== open supply pins [llength $open]"
if {[llength $open] > 0} {
  lappend failures "open supply pins: [lrange $open 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "== FAIL $failure"
  }
  exit 1
}
puts "== all CI checks passed"
