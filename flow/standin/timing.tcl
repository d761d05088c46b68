# Chip-level stand-in timing

set started [clock seconds]
set corner $::env(STANDIN_CORNER)
set views $::env(STANDIN_VIEWS)
set out $::env(STANDIN_DIR)
set reports [file join $out timing_$corner]
file mkdir $reports
puts "== stand-in timing, corner $corner"

# Read the cells of the corner and the macro's timing view
foreach lib $::env(STANDIN_LIB_FILES) {
  read_liberty $lib
}
set macro_lib [file join $views dsm_top_$::env(STANDIN_VIEW).lib]
read_liberty $macro_lib

# Read the routed stand-in and its parasitics
read_verilog [file join $out standin.v]
link_design chip_standin
read_spef [file join $out standin.spef]
set macro [get_cells u_macro]
if {[get_property $macro ref_name] ne "dsm_top"} {
  error "u_macro is not the macro's timing view"
}

# Take clocks, uncertainty, derates and the mode from the hand-off constraints
# The chip's clock ports carry the macro's port names, so these lines apply unchanged. The port delays,
# drivers, loads and exceptions of the file describe the macro's boundary and serve as budgets below.
set budget [dict create]
set uncertainty [dict create]
set applied 0
set channel [open [file join $views dsm_top.func.sdc]]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_timing_derate|set_case_analysis) } $line]} {
    eval $line
    incr applied
  }
  if {[regexp {^set_clock_uncertainty -setup (\S+) (\w+)$} $line -> value clock]} {
    dict set uncertainty $clock $value
  }
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -max .*\[get_ports \{(\S+)\}\]$} \
    $line -> direction value clock port]} {
    dict set budget $port [list $direction $clock $value]
  }
}
close $channel
puts "== $applied lines of the hand-off constraints applied, [dict size $budget] port budgets"

# Keep the clocks ideal, with the chip's flops at the edge
# The chip's tree is not built. With ideal clocks the timer starts the macro's clock pins earlier by the
# clock tree paths of its view, so the macro's own registers sit at the edge too. A chip tree would be
# balanced to them, and the macro's budgets count from their mean arrival, which is then the edge.
proc tree_path {lib pin type} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  set table [string first "cell_rise" $text $at]
  if {$start < 0 || $at < 0 || $table < 0
      || ![regexp {values\("([-0-9.]+)} [string range $text $table [expr {$table + 200}]] -> value]} {
    error "no $type of pin $pin in $lib"
  }
  return $value
}
set tree [dict create]
foreach clock {clk ring_clk} {
  set low [tree_path $macro_lib $clock min_clock_tree_path]
  set high [tree_path $macro_lib $clock max_clock_tree_path]
  dict set tree $clock [format "%.1f %.1f" $low $high]
  puts [format "== %s: the macro's clock tree paths %.1f to %.1f ps" $clock $low $high]
}

# Time every macro pin that a chip net reaches
set summary [open [file join $reports summary.txt] w]
puts $summary "corner $corner"
puts $summary "liberty [file normalize $macro_lib]"
puts $summary "tree clk [dict get $tree clk] ring_clk [dict get $tree ring_clk]"
set table [open [file join $reports pins.rpt] w]
puts $table "Macro pins reached by chip nets, corner $corner (ps)\n"
puts $table [format "%-18s %-4s %-9s %9s %9s %-20s %8s %8s %8s" pin dir clock setup hold "macro arc" budget chip \
  margin]
set timed 0
set by_arc 0
set no_hold 0
set worst_hold ""
foreach pin [lsort -dictionary [lmap pin [get_pins u_macro/*] { get_full_name $pin }]] {
  set name [string range $pin [string length u_macro/] end]
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$name in {clk ring_clk scan_en} || [llength $net] == 0
      || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    continue
  }
  set direction [get_property [get_pins $pin] direction]

  # Find the worst setup and hold path through the pin
  set along [expr {$direction eq "input" ? "-to" : "-through"}]
  set setup_ends [find_timing_paths $along [get_pins $pin] -path_delay max -group_path_count 1]
  set hold_ends [find_timing_paths $along [get_pins $pin] -path_delay min -group_path_count 1]
  if {[llength $setup_ends] == 0} {
    puts $table [format "%-18s %-4s unconstrained" $name $direction]
    puts $summary "pin $name direction $direction unconstrained"
    continue
  }
  set end [lindex $setup_ends 0]
  set setup [get_property $end slack]
  incr timed
  if {$timed == 1 || $setup < $worst_setup} {
    set worst_setup $setup
  }

  # Note a pin without a hold check
  # The view has no hold arc on the resets, whose release the constraints exclude from hold.
  if {[llength $hold_ends] == 0} {
    set hold none
    incr no_hold
  } else {
    set hold [get_property [lindex $hold_ends 0] slack]
    if {$worst_hold eq "" || $hold < $worst_hold} {
      set worst_hold $hold
    }
  }

  # See which arc of the macro the path takes
  # An input ends in the view's setup check against a clock pin, an output starts at a clock pin.
  if {$direction eq "input"} {
    set arc_pin [get_property $end endpoint_clock_pin]
    set arc [expr {$arc_pin eq "" ? "none" : "setup [get_full_name $arc_pin]"}]
  } else {
    set start [get_property $end startpoint]
    set start_clock [get_property $end startpoint_clock]
    set arc none
    if {[get_full_name $start] eq $pin && $start_clock ne ""} {
      set arc "from u_macro/[get_name $start_clock]"
    }
  }
  if {[regexp {^(setup|from) u_macro/(clk|ring_clk)$} $arc]} {
    incr by_arc
  }

  # Compare the chip's share of the path with the macro's budget for the port
  set points [get_property $end points]
  set pin_arrival ""
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      set pin_arrival [get_property $point arrival]
    }
  }
  set budget_text "- - -"
  if {[dict exists $budget $name] && $pin_arrival ne ""} {
    lassign [dict get $budget $name] port_direction clock value
    if {$direction eq "input"} {
      set chip $pin_arrival
    } else {
      set period [get_property [get_clocks $clock] period]
      set required [expr {$pin_arrival + $setup}]
      set chip [expr {$period - [dict get $uncertainty $clock] - $required}]
    }
    set margin [expr {$value - $chip}]
    set budget_text [format "%.1f %.1f %.1f" $value $chip $margin]
  }
  lassign $budget_text value chip margin
  set hold_text [expr {$hold eq "none" ? "none" : [format %.1f $hold]}]
  puts $table [format "%-18s %-4s %-9s %9.1f %9s %-20s %8s %8s %8s" $name [string range $direction 0 2] \
    [get_name [get_property $end endpoint_clock]] $setup $hold_text $arc $value $chip $margin]
  puts $summary "pin $name direction $direction setup [format %.1f $setup] hold $hold_text\
 arc {$arc} budget $value chip $chip margin $margin"
}
close $table

# Write the worst paths in full, with the macro's arcs in them
set path_fields {-format full_clock_expanded -fields {slew cap input_pin} -digits 1}
report_checks -path_delay max -through [get_pins u_macro/*] -group_path_count 5 {*}$path_fields \
  > [file join $reports setup.rpt]
report_checks -path_delay min -through [get_pins u_macro/*] -group_path_count 5 {*}$path_fields \
  > [file join $reports hold.rpt]

# Sum up
set arcs [llength [get_timing_edges -of_objects $macro]]
puts $summary "pins_timed $timed"
puts $summary "pins_through_macro_arcs $by_arc"
puts $summary "pins_without_hold $no_hold"
puts $summary "macro_timing_arcs $arcs"
if {$timed == 0} {
  error "no macro pin was timed"
}
puts $summary "worst_setup_ps [format %.1f $worst_setup]"
puts $summary "worst_hold_ps [format %.1f $worst_hold]"
puts $summary "complete"
close $summary
puts [format "== %d macro pins timed, %d through the macro's arcs, worst setup %.1f ps, hold %.1f ps" $timed \
  $by_arc $worst_setup $worst_hold]
puts "== timed in [expr {[clock seconds] - $started}] s"
