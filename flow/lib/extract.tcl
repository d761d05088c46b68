# Sign-off extraction

set def $::env(EXTRACT_DEF)
puts "== extraction of $def"

# Read the layout as sign-off does
# The router's database is of a newer schema than this session reads, so the layout comes from its DEF.
foreach lef $::env(EXTRACT_LEF) {
  read_lef $lef
}
read_def $def

# Set the cut resistances, in ohms
# The technology LEF gives the cuts none, so the router's own extraction leaves every via at 0 ohm.
# These are the kit's via values (setRC.tcl, there in kilohms). The kit gives V9 none, and it takes
# the value of V8, as in sign-off's extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the kit's one model
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)

# Write one file a corner, without the date
# The date would make each run's files differ, and the views' stage hashes read them.
set raw [file join [file dirname [lindex $::env(EXTRACT_SPEF) 0]] extract.raw.spef]
write_spef $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw
if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
  error "no *DATE line in the written parasitics"
}
foreach spef $::env(EXTRACT_SPEF) {
  set channel [open $spef.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $spef.new $spef
  puts "== wrote $spef"
}
