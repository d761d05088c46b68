# Synthesis with gatesyn

set design $env(DESIGN_NAME)
set reports $env(REPORTS_DIR)
puts "== synthesis of $design"

set_thread_count $env(THREADS)

# Read the slow corner and the wires of the kit
read_liberty {*}$env(SLOW_LIB_FILES)
read_lef $env(TECH_LEF) {*}$env(SC_LEF)
flow_source $env(SET_RC_TCL)

# Bar flops without a scan twin, and scan flops until the floorplan swaps them in
set_dont_use [concat $env(DONT_USE_CELLS) $env(NO_SCAN_TWIN_CELLS) $env(SCAN_CELLS)]

read_rtl -top $design {*}$env(VERILOG_FILES)

# Keep registers as written, equal copies included
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Find the folders that the constraints source files from by absolute path
set sdc $env(SDC_FILE)
set source_dirs {}
foreach file [glob -directory [file dirname $sdc] *.sdc] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {line path} [regexp -all -inline -line {^\s*source\s+(/\S+)} $text] {
    lappend source_dirs [file dirname $path]
  }
}
set source_dirs [lsort -unique $source_dirs]
if {[llength $source_dirs] > 1} {
  error "constraints source files from several folders: $source_dirs"
}
if {[llength $source_dirs] == 1} {
  read_sdc -read_dir [lindex $source_dirs 0] $sdc
} else {
  read_sdc $sdc
}

# Aim past the late derate of the constraints where the level asks for it
# Synthesis uses every picosecond that its own estimate allows, so placement alone decides the margin of
# a level whose paths all end at the estimate. A larger late derate here keeps room for placement.
if {[info exists env(SYNTH_LATE_DERATE)] && $env(SYNTH_LATE_DERATE) ne ""} {
  set_timing_derate -late -cell_delay $env(SYNTH_LATE_DERATE)
  puts "== late cell derate $env(SYNTH_LATE_DERATE) for synthesis"
}

# Count the run and reset replicas before synthesis
set keep_patterns $env(KEEP_REGISTERS)
set replicas_in 0
foreach pattern $keep_patterns {
  incr replicas_in [llength [get_cells -quiet $pattern]]
}

synthesize -effort $env(SYNTH_EFFORT) -stages $env(SYNTH_STAGES)

# Check that every replica survived
set replicas_out 0
foreach pattern $keep_patterns {
  incr replicas_out [llength [get_cells -quiet $pattern]]
}
puts "== run and reset replicas: $replicas_in in the RTL, $replicas_out in the netlist"
if {$replicas_out < $replicas_in} {
  error "synthesis removed [expr {$replicas_in - $replicas_out}] run or reset replicas"
}

# Write reports and the netlist
report_results > $reports/synth.results.rpt
report_estimate > $reports/synth.estimate.rpt
report_cell_usage > $reports/synth.cells.rpt
report_checks -path_count 10 > $reports/synth.timing.rpt
write_netlist $env(SYNTH_NETLIST)
set cells [get_cells *]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property $cell area]}]
}
puts "== cells [llength $cells], area [format %.1f $area] um2"
