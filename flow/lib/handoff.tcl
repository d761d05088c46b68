# Hand-off constraints

set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set source_dir $::env(HANDOFF_SOURCE_DIR)
set output $::env(HANDOFF_SDC)

puts "== $mode constraints of $design from $source_dir/final.odb"
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_db [file join $source_dir final.odb]
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}

# Read the slow corner's extraction ahead of the constraints
# The port budgets count from the mean arrival of the routed tree, which the constraints look up
# while they are read.
source $::env(SET_RC_TCL)
read_spef [file join $source_dir final.slow.spef]
set ::clock_tree_built 1
set constraints [file join [file dirname $::env(SDC_FILE)] $design.$mode.sdc]
read_sdc $constraints

# Write them resolved
# The written file holds plain SDC with every port budget counted from a named register clock pin,
# so the chip can read it without the project's helper procedures.
set written $output.written
write_sdc -digits 4 $written
set input [open $written]
set body [read $input]
close $input
file delete $written
set channel [open $output w]
puts $channel "# $design constraints in mode $mode, written from $constraints on the routed layout"
puts $channel "# The reasons for the timing exceptions stand beside them in that file."
puts -nonewline $channel $body
close $channel
puts "== wrote $output"
