# Macro top final views

source flow/lib/final.tcl

# Report arrivals with the tiles' own trees, as their views give them
foreach corner {slow fast} {
  set file $reports/final.$corner.block_latency.rpt
  tee -quiet -file $file [list report_clock_latency -corner $corner -include_internal_latency -digits 1]
  tee -quiet -append -file $file [list report_clock_skew -corner $corner -include_internal_latency -digits 1]
  puts "== final $corner arrivals with the tiles' trees in $file"
}
