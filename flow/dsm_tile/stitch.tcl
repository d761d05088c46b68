# Tile scan chains

source flow/lib/init.tcl
source flow/lib/stitch.tcl

load_stage place

# Sort the scan flops by clock
set core_flops [scan_flops_of clk]
set ring_flops [scan_flops_of ring_clk]
set flop_count [llength [lsearch -all -regexp [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] {^SDF}]]
puts "== scan flops: [llength $core_flops] on clk, [llength $ring_flops] on ring_clk, $flop_count in all"
if {[llength $core_flops] + [llength $ring_flops] != $flop_count} {
  error "some scan flops are on neither clock"
}

# Order chains 0 to 3 by strips, west to east, and chain 4 over the ring node
set chains {}
foreach strip [strips $core_flops 4] {
  lappend chains [keep_off_end [chain_order $strip]]
}
lappend chains [keep_off_end [chain_order $ring_flops]]

# Stitch the chains
# SDFH has only an inverting output, so each flop passes on the complement of the bit that it holds,
# and a bit from scan_in leaves scan_out inverted once for every flop of its chain.
set report [open [file join $::env(REPORTS_DIR) stitch.chains.rpt] w]
puts $report "chain clock flops polarity first last"
set index 0
foreach chain $chains {
  set clock [expr {$index < 4 ? "clk" : "ring_clk"}]
  set length [stitch_chain $index $chain BUFx2_ASAP7_75t_L DLLx1_ASAP7_75t_L]
  set polarity [expr {$length % 2 ? "inverting" : "true"}]
  set line "$index $clock $length $polarity [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts $report $line
  puts "== chain $line"
  incr index
}
close $report

# Check that no scan input is left open
set open [open_scan_inputs]
if {[dict size $open] > 0} {
  error "[dict size $open] scan inputs are open, such as [lindex [dict keys $open] 0]"
}

puts "== scan enable tree and legal placement"
connect_supplies
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage stitch

write_db [stage_file stitch.odb]
write_def [stage_file stitch.def]
write_verilog [stage_file stitch.v]
